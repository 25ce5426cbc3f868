# Timisoara-MBF

Timisoara-MBF is the diverging-wave micro-beamformer block of a probe-handle ASIC in IHP SG13G2. It takes the
samples of 64 transducer elements (four 4x4 patches) at 13 MS/s, delays, interpolates, sums and apodizes them in four
copies of one hardened patch tile, compounds the patch sums over up to eight emissions in eight two-port SRAMs, and
sends the result to the cable serializer. The core clock is 104 MHz, and the register port is AXI4-Lite on a
52 MHz clock divided from it.

![mbf_top placed](doc/images/mbf_top_placed.png)

The top as placed (see runs/placement.rst): the four tiles along the south edge, two rows of four banks facing the
compounding channel, and the coefficient memory at the north-west.

## Targets and results

Figures from the commit named in each row. The layouts are not signed off yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per sample period | 8.0 at most | 8 | bench `+test=workload`, 22033aa |
| tile cells (estimate) | 17,000 (ceiling 34,000) | 12,986 after synthesis | runs/synthesis.rst, 3471988 |
| top cells (estimate) | 13,000 (ceiling 26,000) | 14,648 after synthesis | runs/synthesis.rst, 3471988 |
| core clock at the slow corner, tile | 9.615 ns, WNS 0 | WNS +1.86 ns placed, ideal clocks | runs/runs.csv, 3471988 |
| core clock at the slow corner, top | 9.615 ns, WNS 0 | WNS +0.21 ns placed, ideal clocks | runs/runs.csv, 3471988 |
| utilization, tile and top | 52% on the final layout | not measured yet | |
| static IR drop | 1% tile, 2% top | not measured yet | |
| idle standard-cell power | 15% of the workload's at most | not measured yet | |
| register file read paths | closed with the tile | not measured yet | |

## Closed and open

Closed:

- the specification, the interface and the design review table (doc/);
- the bit-exact reference model and its vectors (model/, tests/cases/vectors/);
- the RTL of both levels at full size, with `HISTORY_DEPTH` 12;
- the self-checking testbench, twelve runs, passing at both levels in sign-off's bench check;
- constraints for `func` and `shift` at both levels; sign-off's early runs pass on the placed tile and the top's netlist;
- placement of both levels at 104 MHz with scan chains stitched, zero global-route overflow;
- equivalence of the placed tile netlist with the RTL.

Open:

- clock trees, routing, GDS and the whole sign-off at both levels;
- mutants and coverage of the testbench;
- the project's own checks (scan shift, four-state simulation after reset, flat timing, utilization, clock skew,
  idle power and the register-file report);
- RTL freeze.

## Building

The project needs these installed tools: the sign-off command `signoff`, OpenROAD-flow-scripts under `FLOW_HOME`,
the IHP SG13G2 kit under `PDK_ROOT`, Verilator, Python 3 with NumPy and docutils, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their versions and the steps they run. Only a run
of `signoff` that ends in SIGNOFF PASS signs the design off.

The test command is `.ci/run`, which installs the packages it uses and runs `make ci`. Other targets:

| target | does |
|---|---|
| `make model` | the reference model's self-checks |
| `make bench` | sign-off's lock, design and bench checks at both levels |
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement, with reports, pictures and the floorplan check |
| `make layout` | both levels to GDS, with the tile's views |
| `make signoff` | the layouts from a clean checkout, then the whole sign-off at both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |

build/ holds every result and is never committed. Make it a link to a scratch folder before the first run if the
checkout is on a small disk.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench |
| model/ | the reference model and the vector generator |
| doc/ | specification, interface, design review, pictures |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts and settings |
| signoff/ | sign-off configurations, the specification's limits and the list of open items |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| tests/cases/ | inputs that the project wrote for its tests and checks |
