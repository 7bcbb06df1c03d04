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

The chip is **not signed off**. It is routed and filled, and a GDS with
seal ring exists, but a whole sign-off run has not passed: the two-tone
power target, the whole mutant draw and the metal density of the GDS are
open (section
Status and [signoff/pending](signoff/pending)).

## Targets and results

Each figure names the run that made it; the runs are recorded in
[runs/](runs/README.rst). S1 is the one whole run of the sign-off command so
far, on the routed layout of run B6.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, all modes and corners | 7.272 ns | setup +0.741 ns, hold +0.014 ns (sign-off slack check, 42 items) | S1 |
| Placed timing, slow corner | within 5% of the period | WNS +0.92 ns, TNS 0, ideal clocks | W3 |
| Size | about 32,000 cells | 53,577 cells at LANES = 3 (missed) | T4 |
| Size ceiling | 64,000 cells | 53,577 | T4 |
| Start utilization | 53% | 52.97%, die 2419 um | P7 |
| Full-load throughput | 8 tone updates per frame | 8.000 | bench workload |
| Loop latency | 26 cycles | 23 worst (tones in bins 5, 7, 9, 11) | unit-loop |
| Flip-flops behind a clock gate | 90% | 93.2% of 8,642 | T4 |
| Idle power | 15% of full load | 14.1% | W3 |
| Two-tone power | 70% of full load | 74.9% (missed after three attempts) | W3 |
| Only u_ofifo selected when idle | every cycle | 0 cycles of other macros in the idle window | idle-memories |
| Core clock insertion | 3.5 ns | 1.983 ns from the pad | clock-insertion on R1 |
| Static IR drop | 1.6% at full load | 0.53% on VDD and on VSS | S1 |
| Scan chains | every chain shifts | 14 of 14 chains, five patterns | scan-shift on B6 |
| Coverage | 90% of lines and branches | 99.1% and 98.1% | S1 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (missed), 16 of 20 | mutants run |
| DRC and LVS | clean | LVS clean (25 items); DRC density short on Metal2 to Metal5, other DRC parts without a verdict yet | G1 |

## Status

Done: specification, interface specification, integration notes and design
review record; the bit-accurate model and its tests; the full RTL at
LANES = 3 with its unit benches; the top-level testbench (eleven runs, each
matching the model bit for bit); synthesis with leaf clock gates; the
floorplan sized from the netlist, the power grid, the scan swap and
placement with repair; scan stitching, clock trees, routing, fill cells and
the GDS merge; one whole sign-off run (S1) and the fixes it called for; the
own checks of scan shift, netlist unknowns, gated flip-flops, clock
insertion, idle memory selection and the power ratios.

Open: the two-tone power ratio (74.9% against 70%), the size target, the
whole mutant draw (25 of 30), the metal density and the rest of the DRC of
the GDS, a second whole
sign-off run after the fixes, the power of the routed netlist with
extracted parasitics, the full-load IR map, and the hand-off views. The RTL
is not frozen yet, because the power target may still need RTL changes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration checks: models, unit benches, the sign-off command's lock, design, bench, coverage and mutants checks, the flow through placement, the gated flip-flop share, equivalence of the placed netlist, the early sign-off and the floorplan targets |
| `make signoff` | The layout from a clean folder to GDS, every check of the sign-off command, and the own checks |
| `make bench-verilator` | The top-level testbench runs |
| `make place` | Synthesis, floorplan, scan swap, power grid and placement into build/flow |
| `make picture` | The layout picture of the placed design |
| `make gds` | The layout through the clock trees, routing, the repair on extracted wires and the GDS |
| `make views` | The hand-off views of the final layout: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC |
| `make power POWER_STAGE=final` | Workload power and the two budget ratios on the routed chip |
| `make ir-map` | The full-load static IR drop map, runs/ir_map.png |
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
| [doc/scan.rst](doc/scan.rst) | Scan chains and the gate-level checks |
| [doc/own_checks.rst](doc/own_checks.rst) | The checks that the sign-off command does not make |
