# Timisoara-MBF

Timisoara-MBF is the diverging-wave micro-beamformer block of a probe-handle ASIC in IHP SG13G2. It takes the
samples of 64 transducer elements (four 4x4 patches) at 13 MS/s, delays, interpolates, sums and apodizes them in four
copies of one hardened patch tile, compounds the patch sums over up to eight emissions in eight two-port SRAMs, and
sends the result to the cable serializer. The core clock is 104 MHz, and the register port is AXI4-Lite on a
52 MHz clock divided from it.

![mbf_top routed](doc/images/mbf_top_routed.png)

The routed top (run route-top-8): the four tiles along the south edge, two rows of four banks facing the
compounding channel, and the coefficient memory at the north-west. The routed tile is in
doc/images/mbf_tile_routed.png.

**Status.** The tile is signed off (SIGNOFF PASS). The top is not: its whole sign-off run ends SIGNOFF OPEN, passing
every check but `mutants`, which stands in signoff/pending (25 of 30 mutants caught against a bar of 26). The
project's own checks pass on both levels. `make signoff` from a clean checkout takes 51 minutes on 8 cores, and CI
(`.ci/run`) 21 minutes on 4.

## Targets and results

Figures from `make signoff` in a clean checkout of commit 0ae59b4 (RTL of commit 4293301), which rebuilt both
layouts identical to runs route-tile-3 and route-top-8, judged them by the whole sign-off runs recorded in
runs/signoff.rst and ran the project's own checks recorded in runs/checks.rst.

| target | limit | tile | top | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | OPEN, on `mutants` only | runs/signoff.rst |
| core clock, setup at the slow corner | 9.615 ns, slack 0 or more | +1.825 ns | +0.540 ns | whole sign-off runs |
| hold, fast corner | slack 0 or more | +0.050 ns | +0.009 ns | whole sign-off runs |
| flat timing across the hierarchy | slack 0 or more | | setup +0.467 ns, hold +0.009 ns | `check-timing` |
| throughput, cycles per sample period | 8.0 at most | 8 | 8 | bench `+test=workload` |
| utilization on the final layout | 52% | 51.9% | 52.1% | `check-utilization` |
| static IR drop | 1% tile, 2% top | 0.041% | 0.046% | whole sign-off runs |
| idle standard-cell power | 15% of the workload's at most | | 5.94% (estimate) | `check-power` |
| register-file read paths | closed with the tile | setup +5.652 ns, 43.4% of tile cell area | | `check-regfile` |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | whole sign-off runs |
| cells after synthesis (estimate) | 17,000 tile, 13,000 top | 12,986 | 14,514 | runs/synthesis.rst |
| cells placed, with tree and repair | | 16,172 each | 22,570 | whole sign-off runs |
| testbench coverage, lines and branches | 90% | 100%, 100% | 100%, 99.7% | sign-off `coverage` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 15 | 25, 19 (open) | sign-off `mutants` |

The idle-power figure is an estimate: activity comes from a zero-delay simulation of the final netlists, and power
is taken at the typical corner with extracted parasitics. The SRAM timing is from the kit's slow, typical and fast
Liberty views. The decks ran without the kit's extra rules, as sign-off runs them at a release of a design over
10,000 cells, and the density rules were not checked.

## RTL freeze

The RTL is frozen at commit 4293301. Later RTL changes need a reason from a report, a review or a failing test.

| level | die (um) | die area (mm2) | core area (mm2) | utilization | core area at 52% (mm2) |
|---|---|---|---|---|---|
| `mbf_tile` | 895.20 x 899.64 | 0.805 | 0.767 | 51.9% | 0.766 |
| `mbf_top` | 4862.40 x 2434.32 | 11.837 | 11.520 | 52.1% | 11.535 |

At 52% the outlines stay within a few micrometres of the ones above, so the die areas above can join the limits.

## Closed and open

Closed:

- the specification, the interface and the design review table, with the four cases of the second review (doc/);
- the bit-exact reference model and its vectors (model/, tests/cases/vectors/);
- the RTL of both levels at full size, with `HISTORY_DEPTH` 12, frozen;
- the self-checking testbench, twelve runs, passing at both levels on the RTL and at gate level;
- constraints for `func` and `shift` at both levels, and the early sign-off runs in CI;
- both levels routed to GDS with views; the tile signed off;
- the project's own checks: scan shift through all ten chains, no unknown control output after reset, flat timing,
  utilization, clock skew and insertion delay, idle power and the register-file report.

Open:

- `mbf_top:mutants:all`: 25 of 30 mutants caught, against a bar of 26. The five survivors change nothing that
  the ports show within the specification (signoff/pending gives each).
- The top's hold at the SRAM address pins has 9 ps in hand at the fast corner, because the ECO stage mends only
  ends that miss.

## Building

The project needs these installed tools: the sign-off command `signoff`, OpenROAD-flow-scripts under `FLOW_HOME`,
the IHP SG13G2 kit under `PDK_ROOT`, Verilator, Python 3 with NumPy and docutils, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their versions and the steps they run. Only a run
of `signoff` that ends in SIGNOFF PASS signs a level off.

The test command is `.ci/run`, which installs the packages it uses and runs `make ci`. Other targets:

| target | does |
|---|---|
| `make model` | the reference model's self-checks |
| `make docs` | the documents as HTML, failing on any warning |
| `make bench` | sign-off's lock, design and bench checks at both levels |
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement, with reports, pictures and the floorplan check |
| `make layout` | both levels to GDS, with the views of both |
| `make signoff` | the layouts from a clean checkout, the whole sign-off at both levels and the project's own checks |
| `make checks-cases` | each of the project's own checks on its bad input |
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC of both levels in build/handoff |

build/ holds every result and is never committed. Make it a link to a scratch folder before the first run if the
checkout is on a small disk.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench, and the benches of the scan and reset-state checks |
| model/ | the reference model and the vector generator |
| doc/ | specification, interface, design review, pictures |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| signoff/ | sign-off configurations, the specification's limits and the list of open items |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| tests/cases/ | inputs that the project wrote for its tests and checks |
