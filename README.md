# slrx: LTE-V2X sidelink PSCCH/PSSCH receiver

`slrx` is the PC5 receive path of a V2X modem SoC for one 10 MHz carrier and
two antennas. It takes the FFT's frequency-domain samples, tests ten PSCCH
candidates with DMRS correlation and an order-statistic CFAR, decodes each
SCI with a tail-biting Viterbi decoder and its CRC, and turns the PSSCH that
each passing SCI announces into 6-bit LLRs for the turbo decoder. It is one
flat ASAP7 block at 1.0625 GHz with eight 256x256 buffer banks and a 256x64
survivor memory. The specification is in `doc/`, the bit-exact reference
model in `model/`.

![placed block](doc/images/slrx_placed.png)

The picture is the placed block (the banks in facing pairs at the corners,
the survivor memory in the east band). `make picture` draws it again from the
placed database.

**The block is not signed off.** This is the trial netlist: RTL, bench,
constraints and the flow through timing-driven placement. Clock tree,
routing, GDS and the whole sign-off run come next.

## Targets and results

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 941.176 ps, setup uncertainty 28 ps | placed WNS +5.6 ps, TNS 0 (scan flops, clock gates, 5% OCV in; ideal clocks) | placement run of `2cdc70b`, `runs/place_second.rst` |
| hold, slow corner | uncertainty 8 ps | placed WNS +8.9 ps | placement run of `2cdc70b` |
| hold, fast corner | met | not run yet | open |
| subframe bound at `LANES` = 2 | at most 17,000 cycles | 14,311 cycles | bench `+test=workload`, sign-off bench check |
| cells | about 52,000 (estimate) | 158,159 after synthesis, 184,953 standard cells placed | `runs/synth_first.rst`, placement run of `2cdc70b` |
| outline | 1.4:1 at 46% starting utilization | 390.6 x 280.8 um core, 1.391, 45.7% | `scripts/check_floorplan.py` on the placed DEF of `2cdc70b` |
| SLVT share | at most 28% of cells | 20.8% | `scripts/check_cells.py` on the placed netlist of `2cdc70b` |
| gated flops | at least 85% | 98.8% (32,019 of 32,396) | `scripts/check_cells.py` on the placed netlist of `2cdc70b` |
| scan | 8 balanced chains | 8 chains of 4,049 flops, 2 lockup latches | `build/flow/scan_chains.rpt` |
| routing layers | signals M1 to M7, M8 and M9 power | grid M1 to M9 built, signals not routed yet | open |
| static IR drop | at most 3% per rail | not run yet | open |
| idle power | at most 15% of full load | not measured yet | open |
| DRC and LVS | clean | not run yet | open |

## Running it

The tools are those of the chip machine: `signoff` (the project's sign-off,
which the configuration in `signoff/` drives), the synthesis, placement,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and
ImageMagick for pictures, and Python 3 with numpy and pytest.

    make test          # what CI runs (.ci/run): model, unit benches, reset check,
                       # sign-off lock/design/bench/mutants, flow to placement
    make model-test    # model tests only
    make unit-test     # unit benches only
    make bench         # sign-off lock, design and bench checks
    make place         # synthesis, floorplan, scan, placement
    make signoff       # the whole sign-off run

`build/` holds every result. Make it a link to a folder outside the checkout
(for example under /var/cache) before a long run.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them |
| `sim/` | simulation models of both memories (a write replaces the word) and of the clock gate |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model and its tests |
| `tests/` | generated test cases, unit benches, the four-state reset check |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | tool-specific scripts and includes, tool versions |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

* Mutants: the bench catches 22 of 30 mutants of the general draw (bar 26)
  and 13 of 20 in control logic (bar 14). The check stands in
  `signoff/pending`, and `runs/mutants_first.rst` reads each survivor.
* The raw resets reach about 17,000 registers through the scan bypass of
  their synchronizers in functional mode, because `s_axis_fft_tready` and the
  AXI4-Lite readies take the synchronized reset combinationally. Sign-off's
  crossings check will fail on it until those outputs come from registers.
* Sign-off's checks other than lock, design, bench and mutants have not been
  run on a routed database: there is none yet. CI runs the early sign-off on
  the placed DEF, which passes its constraint and tap checks.
* Cell count: the design is three times the planned 52,000 cells. `LANES`
  cannot be lowered, since the bound needs `LANES` = 2 (`runs/synth_first.rst`).
* The heaviest decode case (ten UEs) exceeds the subframe bound at the bench's
  minimum symbol spacing (see the specification's subframe bound section).
* Clock tree, routing, fast-corner timing, IR drop, idle power, DRC and LVS
  follow in the first full pass.
