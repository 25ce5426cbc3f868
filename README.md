# Timisoara-MBF

Timisoara-MBF is the diverging-wave micro-beamformer block of a probe-handle ASIC in IHP SG13G2. It takes the
samples of 64 transducer elements (four 4x4 patches), and four copies of one hardened patch tile (`mbf_tile`) delay,
interpolate, sum and apodize them. The top (`mbf_top`) compounds the patch sums over up to eight emissions in eight
two-port SRAMs and sends the result to the cable serializer. It comes in two speed grades with the same ports and
cycle behaviour: 104 MHz for a front end at 13 MS/s and 120 MHz for one at 15 MS/s. The AXI4-Lite register port
runs on a clock of half the core's. Release 1.6, the current one, mends four faults of the top in both grades and
is signed off at every level.

![mbf_top routed](doc/images/mbf_top_routed.png)

The routed top (run route-top-9) has the four tiles along the south edge, two rows of four banks facing the
compounding channel, the feeder at the west edge and the coefficient memory at the north-west. The 120 MHz grade
keeps that floorplan (doc/images/mbf_top_120_routed.png, doc/images/mbf_tile_120_routed.png). The nets that ECO 2
routed again are marked in doc/images/mbf_top_eco2_nets.png, the low-power tile is drawn in
doc/images/mbf_tile_lp_routed.png, the reset trees that ECO 3 built in doc/images/mbf_top_eco3_resets.png, and
release 1.6's 104 MHz top, laid out afresh as ECO 4, in doc/images/mbf_top_eco4_routed.png.

## Release 1.6

Release 1.6 mends a beat held by the feeder's gated input register, the configuration and `reg_clk`'s gate enable
cleared between `clk` edges by a register reset, and release 1.4's faults G2 and G5 (doc/design_review.rst, F1 to
F4; doc/release_notes.rst, Release 1.6). The 104 MHz top is laid out afresh as ECO 4 (`mbf_top_eco4`) over release
1.3's tile, and the 120 MHz top again (`mbf_top_120`) over release 1.5's tile. The figures come from the run of
`make signoff` that completed in a clean checkout of commit 6463e1e (tag `v1.6`; runs/signoff.rst, Release 1.6:
release run from a clean checkout) on the layouts of runs eco4-top-1 and grade120-route-4, the project's checks there, and each
package's runs of the bench with the SDF on the same layouts, which the working tree built byte for byte alike.

| target | 104 MHz limit | ECO 4's top | 120 MHz limit | 120 MHz top |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (33 passed) | SIGNOFF PASS | PASS (33 passed), tile PASS (31) |
| setup, slow corner | slack 0 or more at 9.615 ns | +0.571 ns | slack 0 or more at 8.333 ns | +0.281 ns |
| hold, fast corner | +20 ps | +0.065 ns | +20 ps | +0.063 ns |
| power on the workload, typical corner | 56.0 mW | 55.67 mW | 66.0 mW | 64.56 mW |
| flat timing (`check-timing`), setup and hold | slack 0 or more | +0.492, +0.054 ns | slack 0 or more | +0.278, +0.063 ns |
| timing views (`check-views`) | within 5 ps + 2% | pass | within 5 ps + 2% | pass |
| idle standard-cell power (`check-power`) | 15% of the workload's | 7.11% (estimate) | 15% of the workload's | 7.89% (estimate) |
| utilization (`check-utilization`) | 52% | 52.3% | 52% | 52.4% |
| SDF against sign-off (`check-sdf`) | within 5 ps + 2% | 12 of 12 runs | within 5 ps + 2% | 12 of 12 runs |
| reset assertion to the last reset pin, slow, func | T_a 4.0 ns less 0.5 | core 2.912, register 2.638 ns | T_a 4.15 ns less 0.5 | core 2.952, register 2.523 ns |
| the same with `test_mode` high | T_a 4.0 ns less 0.5 | configuration 2.884 ns | T_a 4.15 ns less 0.5 | configuration 2.544 ns |
| reset assertion to the outputs, slow | T_o 4.8 ns less 0.5 | 3.355 ns | T_o 4.15 ns less 0.5 | 3.040 ns |
| every bench test with the SDF, slow and fast | passes | 32 of 32 | passes | 32 of 32 |
| equivalence of the final netlist with the RTL | proved | EQUIVALENT | proved | EQUIVALENT, both levels |
| each mend taken back fails its test (`make mends-case`) | fails | 5 of 5 | fails | 3 of 3 |
| the register interface's proof (`make regs-proof`) | proved | | proved | PASS |

## Targets and results of releases 1.4 and 1.5

Both grades are in one table. Release 1.6 keeps both grades' tiles, so the tile columns hold for it too. The
104 MHz figures are release 1.4's, from the one run of `make signoff` in a clean
checkout of commit 262f7b4 (tag `v1.4`, runs/signoff.rst): its low-power tile (run route-tile-lp-2) under ECO 3's
top (run eco3-top-2). The 120 MHz figures are release 1.5's, from the one run of `make signoff` in a clean
checkout of commit 2baf776 (tag `v1.5`, runs/signoff.rst) on the grade's layouts (the tile of run grade120-route-2,
the top of run grade120-route-3), the project's checks there and the package built there. The grade's limits are the specification's Speed grades.

| target | 104 MHz limit | 104 MHz tile | 104 MHz top | 120 MHz limit | 120 MHz tile | 120 MHz top |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | SIGNOFF PASS | PASS | PASS |
| setup, slow corner | slack 0 or more at 9.615 ns | +1.422 ns | +0.404 ns | slack 0 or more at 8.333 ns | +0.537 ns | +0.233 ns |
| hold, fast corner, func and shift | 0 or more, top +20 ps | +0.054 ns | +0.068 ns | 0 or more, top +20 ps | +0.081 ns | +0.072 ns |
| power on the workload, typical corner | 10.65 mW tile, 56.0 mW top | 9.47 mW | 55.30 mW | 11.3 mW tile, 66.0 mW top | 10.99 mW | 65.01 mW |
| reset assertion to the last reset pin, slow (`check-reset-assertion`) | T_a 4.0 ns less 0.5 | | core 3.003, register 2.854 ns | T_a 4.15 ns less 0.5 | | core 2.640, register 3.621 ns |
| reset assertion to the outputs, slow | T_o 4.8 ns less 0.5 | | 3.615 ns | T_o 4.15 ns less 0.5 | | 3.181 ns (`out_valid`) |
| frozen layout | tile of release 1.0, top of release 1.3 | unchanged | unchanged but for the listed network | pins and outlines of release 1.4 | unchanged | unchanged |
| flat timing (`check-timing`) | slack 0 or more | | setup +0.328, hold +0.054 ns | slack 0 or more | | setup +0.232, hold +0.072 ns |
| antennas, stricter deck at 0.9 of the limits | no gate at 180 or more | none | none | no gate at 180 or more | none | none |
| throughput, cycles per sample period | 8.0 at most | 8.0 | 8.0 | 8.0 at most | 8.0 | 8.0 |
| utilization (`check-utilization`) | 52% | 53.3% | 52.3% | 52% | 53.4% | 52.4% |
| static IR drop | 1% tile, 2% top | 0.041% | 0.092% | 1% tile, 2% top | 0.052% | 0.059% |
| idle standard-cell power (`check-power`) | 15% of the workload's | | 7.24% (estimate) | 15% of the workload's | | 7.84% (estimate) |
| register-file read setup (`check-regfile`) | closed with the tile | +5.976 ns, 42.1% of the tile | | closed with the tile | +4.44 ns, 42.1% of the tile | |
| timing views (`check-views`) | within 5 ps + 2% | pass | pass | within 5 ps + 2% | 13.0 of 21.6 ps | 12.2 of 28.2 ps |
| SDF against sign-off (`check-sdf`, in OpenSTA) | within 5 ps + 2% | 6 of 6 runs | 6 of 6 runs | within 5 ps + 2% | 6 of 6 runs | 6 of 6 runs |
| netlists with supplies (`check-supply`) | every supply pin tied | 35,298 | 47,812 | every supply pin tied | 35,612 | 48,187 |
| every bench test with the SDF (`handoff-sim-all`, `handoff-sim-120`) | passes | | 12 of 12 at slow and at fast | passes | | 24 of 24 |
| equivalence of the final netlist with the RTL | proved | | EQUIVALENT | proved | EQUIVALENT | EQUIVALENT |
| cells after synthesis (estimate 17,000 tile, 13,000 top), placed | | 14,458, 17,649 | 14,624, 23,906 | | 14,547, 17,806 | 15,052, 24,076 |
| testbench coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | 90% | 100%, 100% | 100%, 99.7% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 16 | 28, 19 | 26 of 30, 14 of 20 | 29, 16 | 28, 19 |

The tiles' utilization is above the 52% target, inside the project's band of two points, because release 1.0's
outline is kept. At 120 MHz the memories' read ports are clocked about 1 ns ahead of the registers that capture their
data, by clock gates of their own that take their clock from higher up the tree (the specification, Speed grades).

## Closed and open

Closed: the specification, interface, reference model and RTL of both levels in both grades; the self-checking
testbench on the RTL and at gate level; releases 1.0 to 1.6, each signed off at the release bars with the project's
own checks and a hand-off package. Release 1.6 mends F1 to F4 in both grades, with a test of each fault that fails
with its mend taken back.

Open, with the detail in doc/release_notes.rst:

- in releases 1.0 to 1.5 the four faults F1 to F4 remain (F4 only in 1.0 to 1.4), and in every release the rule
  that a `COEF` write at a reset lands whole fails with `test_mode` high (review G6);
- a `COEF` read held off during a core reset keeps its channel busy until the core leaves reset (review E6);
- with `test_mode` high the 120 MHz grade's AXI ready outputs rise at the first `reg_clk` edge after a register
  reset's release;
- the hand-off SDC fixes the `reg_clk` pin that the AXI budgets stand against for every corner, so `check-sdf`
  can differ from sign-off by up to 12 ps from that alone;
- the assertion check times falls; the rises rest on sign-off's recovery and removal checks;
- release 1.3's tile RTL is proved against its netlist but not against release 1.0's, which the bench judges;
- ECO 4's legalizer could put `out_ready`'s buffer no nearer than 195 um to its pin, because the sites nearer
  were full;
- surviving mutants within the bar, no extra or density rules in the decks, no metal fill and no test patterns,
  and the idle-power ratio is an estimate.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts under `FLOW_HOME` with OpenROAD and OpenSTA
(`sta`), the IHP SG13G2 kit under `PDK_ROOT`, KLayout with its Python module, Verilator, SymbiYosys with Yosys and
Yices for the register interface's proof of the 120 MHz grade, and Python 3 with NumPy and docutils. The synthesis,
layout, simulation and equivalence tools are named in tools/README.rst with their versions and the steps that each
runs. Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

## Building

The test command is `.ci/run`, which installs the packages it uses and runs `make ci`. Make build/ a link to a
scratch folder on a large disk before the first run, because it holds every result and is never committed.

| target | does |
|---|---|
| `make docs` | the documents as HTML, failing on any warning |
| `make bench` | sign-off's lock, design and bench checks at both levels |
| `make layout` | both levels to GDS, with their views, hand-off netlists and SDC |
| `make signoff` | the layouts, the release runs of all ten levels, and the project's own checks |
| `make checks-cases` | each of the project's own checks on its bad input |
| `make antenna` | the stricter antenna check on the top's GDS (`antenna-eco2` at 0.9 of the limits on ECO 2's, `antenna-case` on its bad inputs) |
| `make layout-eco2` | ECO 2 on the routed top of release 1.1, with its views (`signoff-eco2`: its sign-off and checks) |
| `make layout-lp` | the low-power tile and the top of release 1.2 over it, with their views (`signoff-lp`: their sign-off and checks) |
| `make layout-eco3` | ECO 3 on the routed top of release 1.3, with its views (`signoff-eco3`: its sign-off, checks, reset assertion check, equivalence and stricter antenna check) |
| `make layout-eco4` | release 1.6's 104 MHz top (ECO 4) laid out afresh over the low-power tile, with its views (`signoff-eco4`: its sign-off, checks, equivalence and stricter antenna check) |
| `make layout-120` | the 120 MHz grade's tile and top with their views (`signoff-120`: their sign-off, checks, equivalence and stricter antenna check; `checks-120`: the checks alone) |
| `make mends-case` | each mend of release 1.6 taken back in a copy of each grade's RTL, whose test must then fail |
| `make regs-proof` | the proof that the 120 MHz grade's register interface equals the 104 MHz grade's at every port (`regs-proof-case`: on its bad input) |
| `make power-breakdown` | a tile's sign-off power by cell group and unit |
| `make handoff` | release 1.6's 104 MHz package with a manifest (`handoff-1.4` to `handoff-1.0`: the earlier ones; `handoff-checks`, `handoff-sim`, `handoff-sim-all`: its netlists with supplies and SDF checked) |
| `make handoff-120` | release 1.6's 120 MHz package (`handoff-checks-120`, `handoff-sim-120`: checked as the 104 MHz one) |

`make help` lists the others. Everything that names the synthesis, layout, simulation and equivalence tools
is in tools/.

## Releases

- Release 1.6 (tag `v1.6`) mends four faults of the top in both grades: ECO 4's top laid out afresh at 104 MHz and
  the 120 MHz top laid out again (doc/release_notes.rst, Release 1.6).
- Release 1.5 (tag `v1.5`) is the 120 MHz grade of release 1.4 for a front end at 15 MS/s, with the same ports
  and cycle behaviour (doc/release_notes.rst, Release 1.5; the specification, Speed grades).
- Release 1.4 (tag `v1.4`) states when each reset acts and rebuilds both reset networks by ECO 3, which brings the
  core reset's assertion from 12.0 to 3.0 ns (doc/release_notes.rst, Release 1.4).
- Release 1.3 (tag `v1.3`) replaces the tile with a low-power tile, 24% below release 1.0's, under the top of
  release 1.2 (doc/release_notes.rst, Release 1.3).
- Release 1.2 (tag `v1.2`) widens the top's antenna margin by ECO 2 and adds netlists with supplies and SDF to the
  hand-off (doc/release_notes.rst, Release 1.2).
- Release 1.1 (tag `v1.1`) adds `WORDS_DROPPED` by ECO 1 (doc/release_notes.rst, Release 1.1).
- Release 1.0 (tag `v1.0`) is the first hand-off to chip integration (doc/release_notes.rst, Release 1.0).
