# Dufur-PM

Dufur-PM is a multi-heterodyne phase meter chip for wafer-stage
interferometry in IHP SG13G2. An external 14-bit ADC delivers up to eight beat
tones at 40 MS/s. The chip splits each 32-sample frame into 17 bins with a
polyphase filter bank and a real FFT, cancels neighboring tones' leakage,
tracks every tone with a time-shared phase-locked loop on a 137.5 MHz core
clock, and returns a 48-bit phase per tone per frame on a 16-bit output link.
Configuration arrives as packets on a 4-bit input link. The core has six
SRAMs and sits in a 63-pad ring.

![Placed chip, run P7](runs/placed.png)

The chip is **not signed off**. The RTL, testbench, model and the flow
through placement are in place; clock trees, routing, the GDS and the full
sign-off run are open (section Status).

## Targets and results

Each figure names the run that made it; the runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns), slow corner | placed WNS +0.70 ns, TNS 0, ideal clocks | P7 |
| Size | about 32,000 cells | 53,577 cells at LANES = 3 (missed) | T4 |
| Size ceiling | 64,000 cells | 53,577 | T4 |
| Start utilization | 53% | 52.97%, die 2419 um | P7 |
| Full-load throughput | 8 tone updates per frame | 8.000 | bench workload |
| Loop latency | 26 cycles | 23 worst (tones in bins 5, 7, 9, 11) | unit-loop |
| Flip-flops behind a clock gate | 90% | 93.2% of 8,642 (synthesized netlist) | T4 |
| Idle power | 15% of full load | not yet measured | |
| Two-tone power | 70% of full load | not yet measured | |
| Only u_ofifo selected when idle | every cycle | not yet measured | |
| Core clock insertion | 3.5 ns | no clock tree yet | |
| Static IR drop | 1.6% at full load | not run | |
| Setup and hold, all modes and corners | met | not run | |
| DRC and LVS | clean | not run | |

## Status

Done: specification and interface specification, design review record,
bit-accurate model with its tests, the full RTL at LANES = 3, the unit
benches, the top-level testbench (nine runs, each matching the model bit for
bit), the sign-off command's lock, design and bench checks, synthesis with
leaf clock gates, the floorplan sized from the netlist, the power grid, the
scan flip-flop swap and placement with repair.

Open: scan chain stitching, clock trees, routing, GDS with seal ring and
fill, the full sign-off run in both modes, the power ratios, coverage, and
the size target. The misses stand in [signoff/pending](signoff/pending).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration checks: models, unit benches, the sign-off command's lock, design and bench checks, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan targets |
| `make bench-verilator` | The top-level testbench runs |
| `make place` | Synthesis, floorplan, scan swap, power grid and placement into build/flow |
| `make picture` | The layout picture of the placed design |
| `make cases` | Regenerates the testbench cases from the model |

The test command is `make ci`. The project needs the sign-off command
`signoff`, Verilator, OpenROAD, Python 3 with NumPy, and the synthesis,
place-and-route, simulation and equivalence tools named with their versions
and steps in [tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read
from `$PDK_ROOT`, and `build/` may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The chip: clocks, resets, units, memories, timing, power budget, test, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, frames, BIST and resets as seen from outside |
| [doc/numerics.rst](doc/numerics.rst) | The datapath arithmetic, bit for bit |
| [doc/clocking.rst](doc/clocking.rst) | Clock gates, reset synchronizers, crossings and BIST |
| [doc/packet.rst](doc/packet.rst) | The packet interface implementation |
| [doc/floorplan.rst](doc/floorplan.rst) | Die, macros and power grid |
| [doc/pinout.rst](doc/pinout.rst) | The pad ring |
| [doc/testbench.rst](doc/testbench.rst) | The testbench runs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and their fixes |
| [doc/integration.rst](doc/integration.rst) | Board connections, start-up, output link, test and hand-off |
