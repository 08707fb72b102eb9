# slrx: LTE-V2X sidelink PSCCH/PSSCH receiver

`slrx` is the PC5 receive path of a V2X modem SoC for one 10 MHz carrier and
two antennas. It takes the FFT's frequency-domain samples, tests ten PSCCH
candidates with DMRS correlation and an order-statistic CFAR, decodes each
SCI with a tail-biting Viterbi decoder and its CRC, and turns the PSSCH that
each passing SCI announces into 6-bit LLRs for the turbo decoder. It is one
flat ASAP7 block at 1.0625 GHz with eight 256x256 buffer banks and a 256x64
survivor memory. The specification is in `doc/`, the bit-exact reference
model in `model/`.

![routed block](doc/images/slrx_routed.png)

The picture is the routed block of release 1.1's run with its signal wires
(the banks in facing pairs at the corners, the survivor memory in the east
band, the supply grid left out). `make picture` draws it again from the final
database.

**The sign-off command passed every check that applies, but the block is not
signed off while the project's row `clock_skew` stands in `signoff/pending`
(`core_clk` skew 97.1 ps at the slow corner and 73.0 ps at the fast one,
against 70 ps). Release 1.1 is made with that row and the open items listed
below.** Release 1.1 is the commit on main whose message begins "Release
1.1", tagged `release-1.1` (`doc/release.rst`). It rests on the sixth whole
sign-off run (`runs/signoff_sixth.rst`): `make signoff SIGNOFF_ARGS=--record`
on a clean clone of main at `66ee3d8` with `build/` linked to an empty
folder, on 2026-12-21 and 22. The commits from `66ee3d8` to the release
change the floorplan check's chain trace (`1734ccb`), documents, run
records, the recorded figures and the text of the open row; the flow reads
none of them. The sign-off command passed all 28 checks that apply, among
them slack at every mode and corner, clocks, electrical, drc, lvs, routing,
equivalence, bench, gate-level simulation, coverage, mutants, power, IR drop,
the outline goals and the lock. Its last line:

    SIGNOFF PASS slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to `runs/signoff.csv` (`--record`), so the record
check compared nothing. Of the project's own checks on the same database,
scan flush, the four-state reset check, Vt and gating, and idle power
passed. The floorplan check failed in the run on a search bound of its scan
chain trace and passed all 89 items on the same database once the bound was
removed (`1734ccb`). The clock report failed on the `core_clk` skew alone.
`make handoff` in the same checkout built every hand-off view (GDS, LEF
abstract, netlists, timing views, parasitics and constraints of each
corner), and `make handoff-check` read each back against the database
(`runs/handoff_fifth.rst`); `doc/integration.rst` gives the SoC team what
it needs.

## RTL freeze

The RTL is frozen at commit `b7bc4ac`. The scan netlist of that commit has
26,697.7 um2 of standard cells (every flop at the area of its scan twin) and
23,046.2 um2 of memories. At 46% starting utilization and 1.4:1 this gives a
core of 389.12 x 278.64 um (1.396:1, 45.9%, on whole sites and the 2.16 um
row and track step) and a die of 393.44 x 282.96 um, 111,327.8 um2
(`build/flow/1_floorplan.log`, line `OUTLINE`). The outline is fixed at these
figures, and the floorplan builds it from `flow/settings.tcl`.

After the freeze the RTL changed twice (the specification's RTL freeze
section): a processing clock gate takes the sequencer's job side and the
crossbar's unit-side stages off the free-running clock, for the idle ratio
(`1f3e972`), and release 1.1 repairs the SCI field alignment at fewer than
8 subchannels, the decode of a PSCCH without soft information, the counting
of results at a subframe start and the symbol-0 and symbol-1 powers after
an early `tlast` (`8aea462`). The shift constraints time `scan_en` from
release 1.1 on (`ab192a9`).

## Targets and results

Figures come from release 1.1's run, the sixth whole sign-off run
(`runs/signoff_sixth.rst`, `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit `66ee3d8`), and from the project's own checks on its
final netlist and database.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 941.176 ps, setup uncertainty 28 ps, 5% OCV | setup +35.5 ps in `func` (TT +188.2, FF +250.3) | sign-off slack, sixth whole run |
| hold | uncertainty 8 ps, slow and fast corners | +27.6 ps slow, +16.9 typical, +9.6 fast in `func` | sign-off slack, sixth whole run |
| scan shift | 200 MHz, both corners | setup +1,435.3 ps slow (the `scan_en` tree to a clock gate's test pin), hold +27.6 slow and +9.6 fast in `shift`; the `scan_en` tree alone holds +32.3 ps slow and +34.0 fast | sign-off slack, sixth whole run |
| port budgets | 425 ps west, 375 ps east, 940 ps north | met in both modes (slack passed); every port meets one buffer and no slew is over its limit (electrical passed); port registers within 40.9 ps of the mean against a window of 47.1 ps at every corner | sign-off slack, electrical and clocks checks, sixth whole run |
| subframe bound at `LANES` = 2 | at most 17,000 cycles (about 28,000 at 1, 13,000 at 3) | 14,336 cycles on the RTL and on the final netlist | bench `+test=workload`, sign-off bench, gate-level and goals checks of the sixth whole run |
| cells | about 52,000 (estimate), sign-off ceiling 156,000 after synthesis | 149,326 after synthesis, 200,598 cells routed, 189,868 standard cells in the final netlist | sign-off size check of the sixth whole run, `scripts/check_cells.py` on its final netlist |
| outline | 1.4:1 at 46% starting utilization, fixed at the RTL freeze: die 393.44 x 282.96 um | die 393.444 x 282.96 um (111,328.9 um2), passed | goals of the sixth whole run |
| SLVT share | at most 28% of cells | 23.0% (43,614 of 189,868) | `scripts/check_cells.py` on the final netlist of the sixth whole run |
| gated flops | at least 85% | 99.3% (32,639 of 32,857) | `scripts/check_cells.py` on the final netlist of the sixth whole run |
| idle power | at most 15% of full load | 13.4% (4.114 of 30.671 mW, typical corner) | `scripts/idle_power.py` on the final netlist of the sixth whole run |
| static IR drop | at most 3% per rail, 4 mW a bank, 1 mW survivor memory | VDD 0.97% (6.77 mV), VSS 1.10% (7.67 mV), fed at 45 bumps a rail (estimate: the memories' power is that stated) | sign-off ir check, sixth whole run |
| routing | signals on M1 to M7, M8 and M9 for the grid | no open, short or rule violation on 203,634 signal nets; none above M7 | sign-off routing check, sixth whole run |
| DRC and LVS | clean, no rule beyond a stock block's | drc passed on 232 of 1,160 windows (no rule beyond those that stock blocks break); LVS passed | sign-off drc and lvs checks, sixth whole run |
| scan | 8 balanced chains | 8 chains of 4,106 and 4,107 flops, one lockup latch, flush passed | `scripts/scan_flush.py` on the final netlist of the sixth whole run |
| coverage | 90% of lines and branches | lines 94.8%, branches 93.8% | sign-off coverage check, sixth whole run |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | sign-off mutants check, sixth whole run |
| clock slew at registers | 60 ps at the typical corner | at most 48.5 ps, none over | sign-off clocks check, sixth whole run |
| hold buffers | (no target) | 10,951: 2,540 on scan inputs, 1,114 at memory inputs, 7,297 functional | `scripts/report_clocks.py` on the sixth whole run's database |
| clock skew | the tree's own target, 70 ps | `core_clk` 97.1 ps slow and 73.0 ps fast, both missed | `scripts/report_clocks.py` on the sixth whole run's database, `signoff/pending` |

## Running it

The tools are those of the chip machine: `signoff` (the project's sign-off,
which the configuration in `signoff/` drives), the synthesis, placement,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and
KLayout (pictures, GDS merge), ImageMagick, and Python 3 with numpy and
pytest.

    make test          # what CI runs (.ci/run): model, unit benches, reset check,
                       # sign-off lock/design/bench/mutants and coverage,
                       # flow to placement with its checks, equivalence, early sign-off
    make model-test    # model tests only
    make unit-test     # unit benches only
    make bench         # sign-off lock, design and bench checks
    make place         # synthesis, floorplan, scan, placement
    make gds           # on to clock tree, routes, fill and the GDS
    make signoff       # the layout, the whole sign-off run and the project's checks
    make signoff-scripts-bad   # each project check failing on its bad input
    make handoff       # GDS, netlist, LEF abstract, Liberty and SPEF of each corner, SDC
    make handoff-check # each hand-off view read back against the database

`build/` holds every result. Make it a link to a folder outside the checkout
(for example under /var/cache) before a long run. A stage runs again only
when the content of its inputs changes. From a clean checkout the flow
reaches the GDS in about 20 minutes on eight threads. The whole sign-off run
is bound by memory: the sign-off command holds about 15 GB of layout and each
of its timing sessions up to 4.6 GB, so it runs at five jobs (eight ran out of
the machine's 48 GB beside other work). Release 1.1's run used at most 33.6
GiB of the machine's memory at five jobs once nothing else ran beside it, and
its sign-off command took 1 hour 45 minutes (2 hours 47 minutes for release
1.0's), most of it the timing sessions, their constraint audits, the 232 drc
windows, the gate-level runs and the mutants; start it with nothing heavy
beside it. Its flow took 7 minutes from an empty build folder.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them |
| `sim/` | simulation models of both memories (a write replaces the word) and of the clock gate |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model and its tests |
| `tests/` | generated test cases, unit benches, the four-state reset check |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, fill and report scripts, `flow.mk` |
| `scripts/` | the project's checks (floorplan, cells, scan flush, clocks, idle power), the supply feed points, the CI runner |
| `tools/` | tool-specific scripts and includes, tool versions |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, integration notes, review table, release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

* `core_clk` skew is 97.1 ps at the slow corner and 73.0 ps at the fast one
  (flops only) against the clock tree's own target of 70 ps
  (`signoff/pending`, row `clock_skew`). Four attempts on release 1.0's
  layout missed it at the slow corner: repairing the built tree, the
  top-level gates at the clock root, lifting late gated branches one level,
  and placing the bank channels' leaf buffers inside their channels (115.7
  to 96.0 ps). Timing, the port window and the clock slew are met with it
  in every mode and corner.
* The heaviest decode case (ten UEs) takes 29,266 cycles at the 1,200-cycle
  symbol spacing and 21,383 at the FFT's real spacing (model, `LANES` = 2).
  Both are over 17,000 but within the turbo decoder's 30 us (31,875 cycles),
  and the case is not part of the bound (the specification's Subframe bound
  section).
* The block synthesizes to 149,335 cells at `LANES` = 2 in the synthesis
  report (149,326 in the sign-off size check of release 1.1's run), about
  three times the planned 52,000 (an estimate). `LANES` = 1 meets its own
  bound of about 28,000 cycles (19,473) with 129,363 cells, and `LANES` = 3
  misses its bound of about 13,000 (14,137) with 168,128 cells
  (`runs/synth_lanes.rst`, on the frozen RTL). `LANES` stays 2: the idle
  ratio is a hard target whose full-load denominator falls at `LANES` = 1
  while idle power does not, and the layout at 2 closes.
* The sign-off mutants check passes at the bar, 26 of 30 and 18 of 20 in
  control logic; four mutants of the general draw and two of the control
  draw survive the bench, the same six in the third to sixth whole runs.
  Four of them change no output in any run that was made, one only slows
  the schedule by a few cycles, and the sixth (the crossbar's pending flag
  held high) is caught by the project's gating check only
  (`runs/mutants_fourth.rst`). No better test was added: a check of the
  workload's exact cycle count would catch the schedule one, but it
  conflicts with the gating check's copy with a late enable. The bench
  checks no cycle timing beyond the SCI valid's edge at an abort, and no
  run resets or aborts the block during an inverse DFT pass or a traceback
  read.
* A bump plan twice as sparse in each direction drops 4.32% (30.2 mV) on
  VSS and 2.12% on VDD on release 1.1's layout, over the 3% limit on VSS
  (`runs/signoff_sixth.rst`, one `--only ir` run, estimate on the memories'
  stated power); the SoC must keep the bump pitch of the integration notes.
* Two of the bench's cases for release 1.1's repairs depart from the
  settings of the cases that showed the faults: `few_subchannels` runs at
  `SCALING` 0x877D and CFAR rank 7, and `silent_pscch` sends SCI 0x9E322800
  (the model's transmitter cannot set the reserved bit of 0x9E322900). The
  symbol-0 gain is seen only through the LLRs, not at a port.
