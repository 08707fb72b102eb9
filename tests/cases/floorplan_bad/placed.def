VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 375140 269190 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6866 BY 1 STEP 54 0 ;
ROW ROW_980 asap7sc7p5t 2160 266760 N DO 6866 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_xbar.g_channel\[0\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) FN ;
    - u_xbar.g_channel\[1\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 71410 2160 ) N ;
    - u_xbar.g_channel\[2\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 270424 2160 ) FN ;
    - u_xbar.g_channel\[3\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 339674 2160 ) N ;
    - u_xbar.g_channel\[4\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 2160 183030 ) N ;
    - u_xbar.g_channel\[5\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 71410 183030 ) N ;
    - u_xbar.g_channel\[6\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 270424 183030 ) FN ;
    - u_xbar.g_channel\[7\].u_channel.u_bank.u_macro fakeram7_256x256 + FIXED ( 339674 183030 ) N ;
    - u_viterbi.u_survivor.u_macro fakeram_256x64 + FIXED ( 334300 113600 ) N ;
    - u_regs.scratch\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 150000 135000 ) N ;
    - u_regs.scratch\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 152000 135000 ) N ;
    - u_regs.scratch\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 154000 135000 ) N ;
    - u_regs.scratch\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 156000 135000 ) N ;
    - u_regs.scratch\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 158000 135000 ) N ;
    - u_regs.scratch\[5\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 160000 135000 ) N ;
    - u_regs.scratch\[6\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 162000 135000 ) N ;
    - u_regs.scratch\[7\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 164000 135000 ) N ;
    - u_xbar.stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
END COMPONENTS
PINS 21 ;
    - s_axis_fft_tdata[0] + NET s_axis_fft_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 375140 130000 ) N ;
    - m_axis_llr_tdata[0] + NET m_axis_llr_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 375140 140000 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 187000 269190 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 187500 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 195000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 170000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 196000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 171000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 197000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 172000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 198000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 173000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 199000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 174000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 200000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 175000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 201000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 176000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 202000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 177000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 203000 0 ) N ;
END PINS
NETS 21 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.scratch\[0\]$_SDFF_PP0_ SI ) ;
    - chain_0_out ( u_regs.scratch\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regs.scratch\[1\]$_SDFF_PP0_ SI ) ;
    - chain_1_out ( u_regs.scratch\[1\]$_SDFF_PP0_ QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_regs.scratch\[2\]$_SDFF_PP0_ SI ) ;
    - chain_2_out ( u_regs.scratch\[2\]$_SDFF_PP0_ QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_regs.scratch\[3\]$_SDFF_PP0_ SI ) ;
    - chain_3_out ( u_regs.scratch\[3\]$_SDFF_PP0_ QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_regs.scratch\[4\]$_SDFF_PP0_ SI ) ;
    - chain_4_out ( u_regs.scratch\[4\]$_SDFF_PP0_ QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_regs.scratch\[5\]$_SDFF_PP0_ SI ) ;
    - chain_5_out ( u_regs.scratch\[5\]$_SDFF_PP0_ QN )  ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_regs.scratch\[6\]$_SDFF_PP0_ SI ) ;
    - chain_6_out ( u_regs.scratch\[6\]$_SDFF_PP0_ QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_regs.scratch\[7\]$_SDFF_PP0_ SI ) ;
    - chain_7_out ( u_regs.scratch\[7\]$_SDFF_PP0_ QN ) ( PIN scan_out[7] ) ;
    - s_axis_fft_tdata[0] ( PIN s_axis_fft_tdata[0] ) ;
    - m_axis_llr_tdata[0] ( PIN m_axis_llr_tdata[0] ) ;
    - s_axil_awvalid ( PIN s_axil_awvalid ) ;
    - core_clk ( PIN core_clk ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
REGIONS 1 ;
    - acs ( 294300 113600 ) ( 334300 155600 ) ;
END REGIONS
GROUPS 1 ;
    - acs u_regs.scratch\[0\]$_SDFF_PP0_ + REGION acs ;
END GROUPS
END DESIGN
