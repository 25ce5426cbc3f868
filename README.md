# Timisoara-MBF

Timisoara-MBF is the diverging-wave micro-beamformer block of a probe-handle ASIC in IHP SG13G2. It takes the
samples of 64 transducer elements (four 4x4 patches) at 13 MS/s, and four copies of one hardened patch tile
(`mbf_tile`) delay, interpolate, sum and apodize them. The top (`mbf_top`) compounds the patch sums over up to eight
emissions in eight two-port SRAMs and sends the result to the cable serializer. The core clock is 104 MHz, and the
AXI4-Lite register port runs on a 52 MHz clock divided from it.

![mbf_top routed](doc/images/mbf_top_routed.png)

The routed top (run route-top-9) has the four tiles along the south edge, two rows of four banks facing the
compounding channel, the feeder at the west edge and the coefficient memory at the north-west. The nets that ECO 2
routed again are marked in doc/images/mbf_top_eco2_nets.png, the low-power tile is drawn in
doc/images/mbf_tile_lp_routed.png, and the reset trees that ECO 3 built in doc/images/mbf_top_eco3_resets.png.

## Targets and results

Release 1.4 states when each reset acts: a fall of `rst_n` or `reg_rst_n` reaches every register of its domain
within T_a of 4.0 ns and brings its outputs to their reset values within T_o of 4.8 ns (doc/specification.rst,
Reset timing). ECO 3 rebuilt both reset networks of release 1.3's top to meet that (`mbf_top_eco3`, run
eco3-top-2), over release 1.3's low-power tile (`mbf_tile_lp`, run route-tile-lp-2). Every figure comes from the
one run of `make signoff` in a clean checkout of commit 262f7b4 (tag `v1.4`), which passed at all seven levels
(runs/signoff.rst), or from the package that `make handoff` built there. The bench's tests with the SDF ran on the
working tree's package, whose files equal it byte for byte.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | both |
| reset assertion to the last reset pin, slow corner (`check-reset-assertion`) | T_a 4.0 ns less 0.5 | | core 3.003 ns (12.014 before), register 2.854 ns (7.860) | eco3-top-2 |
| reset assertion to the outputs, slow corner | T_o 4.8 ns less 0.5 | | 3.615 ns (11.762 before, `out_valid`) | eco3-top-2 |
| power on the workload, typical corner | 10.65 mW tile, 56.0 mW top | 9.47 mW (12.53 in 1.2) | 55.30 mW (55.23 in 1.3) | both |
| setup, slow corner (9.615 ns) | slack 0 or more | +1.422 ns | +0.404 ns | both |
| hold, fast corner, func and shift | slack 0 or more, top +20 ps | +0.054 ns | +0.068 ns | both |
| frozen layout: tile pins and outline of release 1.0, top ports, pins, outline and placement of release 1.3 | unchanged | unchanged | unchanged but for the listed reset network | both |
| flat timing (`check-timing`) | slack 0 or more | | setup +0.328, hold +0.054 ns | eco3-top-2 |
| antennas, stricter deck at 0.9 of the limits | no gate at 180 or more | none | none | eco3-top-2 |
| throughput, cycles per sample period | 8.0 at most | 8.0 | 8.0 | both |
| utilization (`check-utilization`) | 52% | 53.3% | 52.3% | both |
| static IR drop | 1% tile, 2% top | 0.041% | 0.092% | both |
| idle standard-cell power (`check-power`) | 15% of the workload's at most | | 7.24% (estimate) | eco3-top-2 |
| register-file read setup (`check-regfile`) | closed with the tile | +5.976 ns, 42.1% of the tile | | route-tile-lp-2 |
| SDF against sign-off (`check-sdf`, in OpenSTA) | within 5 ps + 2% | 6 of 6 runs | 6 of 6 runs | package |
| netlists with supplies (`check-supply`) | every supply pin tied | 35,298 | 47,812 | package |
| every bench test with the SDF (`handoff-sim-all`) | passes | | 12 of 12 at slow and at fast | package |
| cells after synthesis (estimate 17,000 tile, 13,000 top), placed | | 14,458, 17,649 | 14,624, 23,906 | both |
| testbench coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | both |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 16 | 28, 19 | both |

The tile's utilization is above the 52% target, inside the project's band of two points, because the outline of
release 1.0 is kept. The reset networks before and after, with every figure against release 1.3's top, are in
runs/eco3-top-2.rst.

## Closed and open

Closed: the specification, interface, reference model and RTL of both levels; the self-checking testbench on the
RTL and at gate level, with every test passing on the netlists with the SDF; releases 1.0 to 1.4, each signed off
at the release bars with the project's own checks and a hand-off package; signoff/pending is empty.

Open, with the detail in doc/release_notes.rst:

- a register reset whose fall meets the falling `clk` edge can leave `reg_clk`'s latch-based gate metastable for
  its resolution time, while the register domain is being cleared (review E3);
- a `COEF` read held off during a core reset keeps its channel busy until the core leaves reset (review E6);
- the hand-off SDC fixes the `reg_clk` pin that the AXI budgets stand against for every corner, so `check-sdf`
  can differ from sign-off by up to 12 ps from that alone;
- the assertion check times falls; the rises rest on sign-off's recovery and removal checks;
- release 1.3's tile RTL is proved against its netlist but not against release 1.0's, which the bench judges;
- surviving mutants within the bar, no extra or density rules in the decks, no metal fill and no test patterns,
  and the idle-power ratio is an estimate.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts under `FLOW_HOME` with OpenROAD and OpenSTA
(`sta`), the IHP SG13G2 kit under `PDK_ROOT`, KLayout with its Python module, Verilator, and Python 3 with NumPy and
docutils. The synthesis, layout,
simulation and equivalence tools are named in tools/README.rst with their versions and the steps that each runs. Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

## Building

The test command is `.ci/run`, which installs the packages it uses and runs `make ci`. Make build/ a link to a
scratch folder on a large disk before the first run, because it holds every result and is never committed.

| target | does |
|---|---|
| `make docs` | the documents as HTML, failing on any warning |
| `make bench` | sign-off's lock, design and bench checks at both levels |
| `make layout` | both levels to GDS, with their views, hand-off netlists and SDC |
| `make signoff` | the layouts, the release runs of all seven levels, and the project's own checks |
| `make checks-cases` | each of the project's own checks on its bad input |
| `make antenna` | the stricter antenna check on the top's GDS (`antenna-eco2` at 0.9 of the limits on ECO 2's, `antenna-case` on its bad inputs) |
| `make layout-eco2` | ECO 2 on the routed top of release 1.1, with its views (`signoff-eco2`: its sign-off and checks) |
| `make layout-lp` | the low-power tile and the top of release 1.2 over it, with their views (`signoff-lp`: their sign-off and checks) |
| `make layout-eco3` | ECO 3 on the routed top of release 1.3, with its views (`signoff-eco3`: its sign-off, checks, reset assertion check, equivalence and stricter antenna check) |
| `make power-breakdown` | a tile's sign-off power by cell group and unit |
| `make handoff` | release 1.4's package with a manifest (`handoff-1.3` to `handoff-1.0`: the earlier ones; `handoff-checks`, `handoff-sim`, `handoff-sim-all`: its netlists with supplies and SDF checked) |

`make help` lists the others. Everything that names the synthesis, layout, simulation and equivalence tools
is in tools/.

## Releases

- Release 1.4 (tag `v1.4`) states when each reset acts and rebuilds both reset networks by ECO 3, which brings the
  core reset's assertion from 12.0 to 3.0 ns (doc/release_notes.rst, Release 1.4).
- Release 1.3 (tag `v1.3`) replaces the tile with a low-power tile, 24% below release 1.0's, under the top of
  release 1.2 (doc/release_notes.rst, Release 1.3).
- Release 1.2 (tag `v1.2`) widens the top's antenna margin by ECO 2 and adds netlists with supplies and SDF to the
  hand-off (doc/release_notes.rst, Release 1.2).
- Release 1.1 (tag `v1.1`) adds `WORDS_DROPPED` by ECO 1 (doc/release_notes.rst, Release 1.1).
- Release 1.0 (tag `v1.0`) is the first hand-off to chip integration (doc/release_notes.rst, Release 1.0).
