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

The picture is the routed block of the release run with its signal wires
(the banks in facing pairs at the corners, the survivor memory in the east
band, the supply grid left out). `make picture` draws it again from the final
database.

**The sign-off command passed every check, but the block is not signed off
while the project's row `clock_skew` stands in `signoff/pending` (`core_clk`
skew 96.0 ps against 70 ps). Release 1.0 is made with that row and the open
items listed below.** Release 1.0 is the commit on main whose
message begins "Release 1.0", tagged `release-1.0` (`doc/release.rst`). It rests on the fifth whole sign-off run,
the release run (`runs/signoff_fifth.rst`): `make signoff` on a clean clone
of main at `cdf5328` with `build/` linked to an empty folder, on
2026-12-21. The commits from `cdf5328` to the release change only documents
and run records. The sign-off command passed all 29 checks that apply, among
them slack at every mode and corner, clocks, electrical, drc, lvs, routing,
equivalence, bench, gate-level simulation, coverage, mutants, power, IR drop,
the outline goals, the lock and the recorded figures. Its last line:

    SIGNOFF PASS slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was made without `--release`, whose bars allow no open item: of the
project's own checks on the same database, all passed but the clock report,
since `core_clk` skew is 96.0 ps at the slow corner against the clock tree's
own target of 70 ps (`signoff/pending`, row `clock_skew`, with the four
attempts made). The release run rebuilt the layout of the fourth whole run
(`runs/signoff_fourth.rst`) byte for byte, and every figure of the sign-off
report came out the same but the bench's simulation time. `make handoff` in the same checkout built every hand-off view
(GDS, LEF abstract, netlists, timing views, parasitics and constraints of
each corner), and `make handoff-check` read each back against the database
(`runs/handoff_fourth.rst`); `doc/integration.rst` gives the SoC team what
it needs. The machine was then replaced: the same checkout rebuilt the
layout from an empty build folder (the routed picture pixel for pixel), the
project's checks gave the same figures, each failed on its bad input, and a
bump plan twice as sparse ran once (`runs/signoff_fifth.rst`).

## RTL freeze

The RTL is frozen at commit `b7bc4ac`. The scan netlist of that commit has
26,697.7 um2 of standard cells (every flop at the area of its scan twin) and
23,046.2 um2 of memories. At 46% starting utilization and 1.4:1 this gives a
core of 389.12 x 278.64 um (1.396:1, 45.9%, on whole sites and the 2.16 um
row and track step) and a die of 393.44 x 282.96 um, 111,327.8 um2
(`build/flow/1_floorplan.log`, line `OUTLINE`). The outline is fixed at these
figures.

After the freeze the RTL changed once, for the idle ratio of 16.5% that the
first whole run measured (`runs/signoff_first.rst`): a processing clock gate
takes the sequencer's job side and the crossbar's unit-side stages off the
free-running clock (`1f3e972`, the specification's RTL freeze section). A
reviewer with no part in it found no failing case (`doc/design_review.rst`).
The floorplan script went on computing the outline from the netlist's area, so the outline moved by 0.38 um with that change (die 393.82 um wide in the second and third whole runs). The floorplan now builds the outline fixed at the freeze, and the fourth whole run passed the outline goals on it (`runs/signoff_fourth.rst`), as did the release run.

## Targets and results

Figures come from the release run, the fifth whole sign-off run
(`runs/signoff_fifth.rst`, `make signoff` on a clean checkout of commit
`cdf5328`), whose layout is trial T11 of `runs/closure_layouts.rst`, the
same as the fourth whole run's. The project's own checks ran in that run on
its final netlist and database.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 941.176 ps, setup uncertainty 28 ps, 5% OCV | setup +32.3 ps in `func` (TT +180.8, FF +258.8) | sign-off slack, fifth whole run |
| hold | uncertainty 8 ps, slow and fast corners | +22.0 ps slow, +17.3 typical, +8.5 fast in `func` | sign-off slack, fifth whole run |
| scan shift | 200 MHz, both corners | setup +2,014.8 ps slow, hold +22.0 slow and +8.5 fast in `shift` | sign-off slack, fifth whole run |
| port budgets | 425 ps west, 375 ps east, 940 ps north | met in both modes (slack passed); every port meets one buffer and no slew is over its limit (electrical passed); port registers within 41.0 ps of the mean against a window of 47.1 ps at every corner | sign-off slack, electrical and clocks checks, fifth whole run |
| subframe bound at `LANES` = 2 | at most 17,000 cycles (about 28,000 at 1, 13,000 at 3) | 14,336 cycles on the RTL and on the final netlist | bench `+test=workload`, sign-off bench, gate-level and goals checks of the fifth whole run |
| cells | about 52,000 (estimate), sign-off ceiling 156,000 after synthesis | 151,276 after synthesis, 201,026 cells routed, 190,296 standard cells in the final netlist | sign-off size check of the fifth whole run, `scripts/check_cells.py` on its final netlist |
| outline | 1.4:1 at 46% starting utilization, fixed at the RTL freeze: die 393.44 x 282.96 um | die 393.444 x 282.96 um (111,328.9 um2), passed | goals of the fifth whole run |
| SLVT share | at most 28% of cells | 19.2% (36,584 of 190,296) | `scripts/check_cells.py` on the final netlist of the fifth whole run |
| gated flops | at least 85% | 99.3% (32,611 of 32,842) | `scripts/check_cells.py` on the final netlist of the fifth whole run |
| idle power | at most 15% of full load | 13.5% (4.170 of 30.828 mW, typical corner) | `scripts/idle_power.py` on the final netlist of the fifth whole run |
| static IR drop | at most 3% per rail, 4 mW a bank, 1 mW survivor memory | VDD 1.39% (9.7 mV), VSS 1.45% (10.1 mV), fed at 45 bumps a rail (estimate: the memories' power is that stated) | sign-off ir check, fifth whole run |
| routing | signals on M1 to M7, M8 and M9 for the grid | no open, short or rule violation on 203,835 signal nets; none above M7 | sign-off routing check, fifth whole run |
| DRC and LVS | clean, no rule beyond a stock block's | drc passed on 232 of 1,160 windows (no rule beyond those that stock blocks break); LVS passed | sign-off drc and lvs checks, fifth whole run |
| scan | 8 balanced chains | 8 chains of 4,104 and 4,105 flops, one lockup latch, flush passed | `scripts/scan_flush.py` on the final netlist of the fifth whole run |
| coverage | 90% of lines and branches | lines 94.7%, branches 93.4% | sign-off coverage check, fifth whole run |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | sign-off mutants check, fifth whole run |
| clock slew at registers | 60 ps at the typical corner | at most 42.1 ps, none over | sign-off clocks check, fifth whole run |
| hold buffers | (no target) | 9,382: 2,561 on scan inputs, 1,460 at memory inputs, 5,361 functional (30,244 in the first run's layout) | `scripts/report_clocks.py` on the fifth whole run's database |
| clock skew | the tree's own target, 70 ps | `core_clk` 96.0 ps slow, missed, and 58.1 ps fast | `scripts/report_clocks.py` on the fifth whole run's database, `signoff/pending` |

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
the machine's 48 GB beside other work; the release run's machine peaked at
30.1 GiB used at five jobs). At five jobs the third whole run took 2 hours 51
minutes more, the fourth 3 hours 2 minutes and the release run 2 hours 47
minutes, most of it the timing sessions, their constraint audits, the 232
drc windows, the gate-level runs and the mutants; start it with nothing heavy
beside it. The release run's flow took 17 minutes from an empty build folder.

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

* `core_clk` skew is 96.0 ps at the slow corner (58.1 ps at the fast one,
  flops only) against the clock tree's own target of 70 ps
  (`signoff/pending`, row `clock_skew`). Four attempts missed it at the slow
  corner: repairing the built tree, the top-level gates at the clock root,
  lifting late gated branches one level, and placing the bank channels'
  leaf buffers inside their channels (115.7 to 96.0 ps). Timing, the port
  window and the clock slew are met with it in every mode and corner.
* The heaviest decode case (ten UEs) takes 29,266 cycles at the 1,200-cycle
  symbol spacing and 21,383 at the FFT's real spacing (model, `LANES` = 2).
  Both are over 17,000 but within the turbo decoder's 30 us (31,875 cycles),
  and the case is not part of the bound (the specification's Subframe bound
  section).
* The block synthesizes to 151,285 cells at `LANES` = 2 in the synthesis
  report (151,276 in the sign-off size check of the release run), about
  three times the planned 52,000 (an estimate). `LANES` = 1 meets its own bound of about
  28,000 cycles (19,473) with 129,363 cells, and `LANES` = 3 misses its bound
  of about 13,000 (14,137) with 168,128 cells (`runs/synth_lanes.rst`, on the
  frozen RTL). `LANES` stays 2: the idle ratio is a hard target whose
  full-load denominator falls at `LANES` = 1 while idle power does not, and
  the layout at 2 closes.
* The sign-off mutants check passes at the bar, 26 of 30 and 18 of 20 in
  control logic; four mutants of the general draw and two of the control
  draw survive the bench, the same in the third, fourth and fifth whole runs.
  Four of them change no output in any run that was made, one only slows
  the schedule by a few cycles, and the sixth (the crossbar's pending flag
  held high) is caught by the project's gating check only
  (`runs/mutants_fourth.rst`). No better test was added: a check of the
  workload's exact cycle count would catch the schedule one, but it
  conflicts with the gating check's copy with a late enable. The bench
  checks no cycle timing, and no run resets or aborts the block during an
  inverse DFT pass or a traceback read.
* A bump plan twice as sparse in each direction drops 4.14% (29.0 mV) on
  VSS and 2.66% on VDD on the release layout, over the 3% limit on VSS
  (`runs/signoff_fifth.rst`, one `--only ir` run on the layout rebuilt from
  `cdf5328`, estimate on the memories' stated power); the SoC must keep the
  bump pitch of the integration notes.

