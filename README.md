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

The picture is the routed block with its signal wires (the banks in facing
pairs at the corners, the survivor memory in the east band, the supply grid
left out). `make picture` draws it again from the final database.

**The block is not signed off.** The RTL is frozen, and the first whole
sign-off run has been made from `make signoff` on a clean checkout of the
frozen design (`runs/signoff_first.rst`). Timing is met in both modes at
every corner, and equivalence, crossings, LVS, routing, IR drop, gate-level
simulation and coverage pass. It misses on DRC (one rule), port buffers,
idle power and the run record; these stand in `signoff/pending` and under
Open items below.

## RTL freeze

The RTL is frozen at commit `b7bc4ac`. The scan netlist of that commit has
26,697.7 um2 of standard cells (every flop at the area of its scan twin) and
23,046.2 um2 of memories. At 46% starting utilization and 1.4:1 this gives a
core of 389.12 x 278.64 um (1.396:1, 45.9%, on whole sites and the 2.16 um
row and track step) and a die of 393.44 x 282.96 um, 111,327.8 um2
(`build/flow/1_floorplan.log`, line `OUTLINE`). The outline is fixed at these
figures.

## Targets and results

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 941.176 ps, setup uncertainty 28 ps, 5% OCV | setup +41.0 ps in `func` | sign-off timing of the first whole run, `runs/signoff_first.rst` |
| hold | uncertainty 8 ps, slow and fast corners | +19.4 ps slow, +2.2 ps fast in `func` | sign-off timing of the first whole run |
| scan shift | 200 MHz, both corners | setup +2,017.6 ps slow, hold +19.4 ps slow and +2.2 ps fast in `shift` | sign-off timing of the first whole run |
| port budgets | 425 ps west, 375 ps east, 940 ps north | met, and port registers near their mean clock arrival (clocks, sdc and constrained checks passed); 23 ports have no buffer at the boundary (electrical check failed) | sign-off slack, clocks, sdc and electrical checks |
| subframe bound at `LANES` = 2 | at most 17,000 cycles | 14,336 cycles | bench `+test=workload`, sign-off bench check of the whole run |
| cells | about 52,000 (estimate), sign-off ceiling 156,000 after synthesis | 149,811 after synthesis, 209,987 standard cells routed | sign-off size check, `scripts/check_cells.py` on the final netlist |
| outline | 1.4:1 at 46% starting utilization | core 389.12 x 278.64 um (1.396:1) at 45.9%, die 393.44 x 282.96 um | floorplan of the first whole run, `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | 17.7% | `scripts/check_cells.py` on the final netlist |
| gated flops | at least 85% | 98.8% (32,436 of 32,842) | `scripts/check_cells.py` on the final netlist |
| idle power | at most 15% of full load | 16.5% (5.14 of 31.16 mW, typical corner), missed | `scripts/idle_power.py` on the final netlist, `signoff/pending` |
| static IR drop | at most 3% per rail, 4 mW a bank, 1 mW survivor memory | VDD 0.96% (6.7 mV), VSS 1.05% (7.4 mV), fed at 45 bumps a rail (estimate: the memories' power is that stated) | sign-off ir check |
| routing | signals on M1 to M7, M8 and M9 for the grid | passed: no marker, open or short, signals on M1 to M7 | sign-off routing check of the whole run |
| DRC and LVS | clean, no rule beyond a stock block's | LVS passed; DRC failed on one rule beyond stock, V1.S.3, 259 markers in 232 of 1,160 windows | sign-off drc (`--only drc` on the same GDS) and lvs checks |
| scan | 8 balanced chains | 8 chains of 4,104 and 4,105 flops, one lockup latch, flush passed | `scripts/scan_flush.py` on the final netlist |
| coverage | 90% of lines and branches | passed (94.6% of lines, 93.3% of branches on `fa79963`) | sign-off coverage check, `runs/coverage_first.rst` |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 18 of 20 on `cafd08c` | `make mutants`, `runs/mutants_third.rst` |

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

`build/` holds every result. Make it a link to a folder outside the checkout
(for example under /var/cache) before a long run. A stage runs again only
when the content of its inputs changes. From a clean checkout the flow
reaches the GDS in about 17 minutes on eight threads, and the whole sign-off
run takes over three hours more at three jobs, most of it gate-level
simulation, DRC windows and mutants.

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

* Idle power is 16.5% of full load on the final netlist, against 15%
  (`signoff/pending`, `runs/signoff_first.rst`). The clock tree from the root
  to the unit gates and the always-on branches of the ingress, the sequencer
  and the crossbar carry most of the idle power.
* core_clk skew is 125.7 ps at the slow corner and 86.8 ps at the fast one,
  over the tree's own target of 70 ps (`scripts/report_clocks.py`). The depth
  of gating differs between branches, and the tree builder does not balance
  it. Timing is met with it.
* Sign-off's electrical check fails on 23 ports that meet logic with no
  buffer between; the flow has to buffer its ports before repair.
* Sign-off's drc check fails on one rule that stock blocks do not break,
  V1.S.3 (corner-to-corner spacing of two V1 cuts without an M2 end-cap), with
  259 markers in the 232 windows it reads. The router's vias have to be read
  marker by marker.
* The record check needs `runs/signoff.csv`, which a whole run with
  `make signoff SIGNOFF_ARGS=--record` writes; the first run was made without
  it.
* The heaviest decode case (ten UEs) exceeds the subframe bound at the bench's
  minimum symbol spacing (see the specification's subframe bound section).
* The cell count is three times the planned 52,000. `LANES` cannot be lowered,
  since the bound needs `LANES` = 2 (`runs/synth_first.rst`).
