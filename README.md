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

The picture is the routed block of the second whole run with its signal wires
(the banks in facing pairs at the corners, the survivor memory in the east
band, the supply grid left out). `make picture` draws it again from the final
database.

**The block is not signed off.** The second whole sign-off run, `make
signoff SIGNOFF_ARGS=--record` on a clean checkout of `ce9b6bb`
(`runs/signoff_second.rst`), had passed design, size, structure, bench,
coverage, placement, grid, equivalence, LVS, crossings, parasitics, corners,
slack (45 items), power, macros, IR drop, gate-level simulation (24 items),
rtl, sdc, constrained and exceptions when this work landed. It failed
electrical on 35 slews of the scan enable tree, and clocks on the scan lockup
latch's clock slew and six LLR port registers 1.4 ps past the port skew
limit. Its drc, routing, mutants, goals and record were still running. The project's clock report still fails on `core_clk` skew (116.9 ps against the tree's own target of 70 ps),
which stands in `signoff/pending` with its three attempts. The idle ratio is
met at 13.5%.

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
The outline did not move.

## Targets and results

Sign-off figures come from the second whole run (`runs/signoff_second.rst`,
commit `ce9b6bb`), whose layout is trial T3 of `runs/closure_layouts.rst` to
the last cell. The project's own checks ran on the same final netlist and
database.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 941.176 ps, setup uncertainty 28 ps, 5% OCV | setup +31.7 ps in `func` (TT +213.8, FF +284.0) | sign-off slack, second whole run |
| hold | uncertainty 8 ps, slow and fast corners | +30.2 ps slow, +19.9 typical, +8.1 fast in `func` | sign-off slack, second whole run |
| scan shift | 200 MHz, both corners | setup +1,699.4 ps slow, hold +30.2 slow and +8.1 fast in `shift` | sign-off slack, second whole run |
| port budgets | 425 ps west, 375 ps east, 940 ps north | met in both modes (slack passed); every port meets one buffer; 35 pins of the scan enable tree over the slew limit (electrical failed, `signoff/pending`) | sign-off slack and electrical checks, second whole run |
| subframe bound at `LANES` = 2 | at most 17,000 cycles (about 28,000 at 1, 13,000 at 3) | 14,336 cycles | bench `+test=workload`, sign-off bench check of the second whole run |
| cells | about 52,000 (estimate), sign-off ceiling 156,000 after synthesis | 151,285 after synthesis, 202,952 standard cells routed | sign-off size check of the second whole run, `scripts/check_cells.py` on its final netlist |
| outline | 1.4:1 at 46% starting utilization, fixed at the RTL freeze | core 389.12 x 278.64 um (1.396:1) at 45.9%, die 393.44 x 282.96 um | goals of the second whole run, `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | 24.3% (46,706 of 192,222) | `scripts/check_cells.py` on the final netlist of the second whole run |
| gated flops | at least 85% | 99.3% (32,611 of 32,842) | `scripts/check_cells.py` on the final netlist of the second whole run |
| idle power | at most 15% of full load | 13.5% (4.244 of 31.395 mW, typical corner) | `scripts/idle_power.py` on the final netlist of the second whole run |
| static IR drop | at most 3% per rail, 4 mW a bank, 1 mW survivor memory | VDD 1.10% (7.69 mV), VSS 1.14% (8.01 mV), fed at 45 bumps a rail (estimate: the memories' power is that stated) | sign-off ir check, second whole run |
| routing | signals on M1 to M7, M8 and M9 for the grid | no wiring fault in the flow (`check_wiring`); the sign-off check had not reported when this was written | sign-off routing check, second whole run |
| DRC and LVS | clean, no rule beyond a stock block's | LVS passed; no V1.S.3 marker on the whole die (the kit's rule run alone, trial T1 and on); sign-off drc had not reported when this was written | sign-off drc and lvs checks, second whole run |
| scan | 8 balanced chains | 8 chains of 4,104 and 4,105 flops, one lockup latch, flush passed | `scripts/scan_flush.py` on the final netlist of the second whole run |
| coverage | 90% of lines and branches | passed | sign-off coverage check, second whole run |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 18 of 20 on `1f3e972` (`make mutants`); CI's draw passed on `49e39e7` | sign-off mutants check, second whole run |
| hold buffers | (no target) | 9,673: 2,712 on scan inputs, 1,481 at memory inputs, 5,480 functional (30,244 in the first run's layout) | `scripts/report_clocks.py`, trial T3 |
| clock skew | the tree's own target, 70 ps | `core_clk` 116.9 ps slow, 75.5 ps fast, missed | `scripts/report_clocks.py`, trial T3, `signoff/pending` |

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
the machine's 48 GB beside other work). At five jobs it takes well over two
hours more, most of it the timing sessions, the 232 drc windows, the
gate-level runs and the mutants; start it with nothing heavy beside it.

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
| `doc/` | specification, interface, floorplan, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

* `core_clk` skew is 116.9 ps at the slow corner and 75.5 ps at the fast one
  (flops only) against the tree's own target of 70 ps (`signoff/pending`).
  The spread lies inside a few gated branches whose leaves the tree builder
  leaves unbalanced. Three attempts missed it: repairing the built tree, the
  top-level gates at the clock root, and lifting late gated branches one
  level (`runs/closure_layouts.rst`). Timing is met with it. In the same run
  `cfg_clk` read 95.2 ps because of the scan lockup latch's place, which
  later commits move beside its launching flop (not yet in a whole run).
* Sign-off's electrical check fails on 35 slews over the slow library's
  0.32 ns limit in both modes (worst 0.365 ns), almost all on the scan enable
  tree, which is built on estimated wires (`signoff/pending`). The next
  attempt repairs it on the routed and extracted database.
* Sign-off's clocks check fails on the scan lockup latch's clock slew
  (268.5 ps, limit 60; its place is fixed in later commits, not yet in a
  whole run) and on six LLR port registers up to 48.5 ps after `core_clk`'s
  mean, against 47.1 ps (`signoff/pending`).
* The second whole run had not ended when this was written; its remaining
  checks are listed in `runs/signoff_second.rst`, and `runs/signoff.csv` comes
  with its end.
* The heaviest decode case (ten UEs) takes 29,266 cycles at the 1,200-cycle
  symbol spacing and 21,383 at the FFT's real spacing (model, `LANES` = 2).
  Both are over 17,000 but within the turbo decoder's 30 us (31,875 cycles),
  and the case is not part of the bound (the specification's Subframe bound
  section).
* The block synthesizes to 151,285 cells at `LANES` = 2, about three times
  the planned 52,000 (an estimate). `LANES` = 1 meets its own bound of about
  28,000 cycles (19,473) with 129,363 cells, and `LANES` = 3 misses its bound
  of about 13,000 (14,137) with 168,128 cells (`runs/synth_lanes.rst`, on the
  frozen RTL). `LANES` stays 2: the idle ratio is a hard target whose
  full-load denominator falls at `LANES` = 1 while idle power does not, and
  the layout at 2 closes.
* One mutant of the general draw survives the sign-off bench: the crossbar's
  pending flag held high keeps the processing clock running and changes no
  output. The project's gating check (`tests/unit/gating`) catches it.
* The hand-off views were built and read back on an earlier final database
  (`runs/handoff_first.rst`); they are not yet rebuilt from the second whole
  run's database, and release 1.0 is not made.
* A bump plan twice as sparse in each direction drops 4.30% on VSS, over the
  3% limit (`runs/handoff_first.rst`, estimate); the SoC must keep the bump
  pitch of the integration notes.
