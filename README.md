# Dufur-PM

Dufur-PM is a multi-heterodyne phase meter chip for wafer-stage
interferometry in IHP SG13G2. An external 14-bit ADC delivers up to eight beat
tones at 40 MS/s. The chip splits each 32-sample frame into 17 bins with a
polyphase filter bank and a real FFT, cancels neighboring tones' leakage,
tracks every tone with a time-shared phase-locked loop on a 137.5 MHz core
clock, and returns a 48-bit phase per tone per frame on a 16-bit output link.
Configuration arrives as packets on a 4-bit input link. The core has six
SRAMs and sits in a 63-pad ring.

![Routed chip, run E1](runs/routed.png)

The chip is **not signed off**. It is routed, repaired on extracted wires
and filled, and its GDS carries bond pads, seal ring and fill. The latest
whole sign-off run (S4) ended SIGNOFF OPEN with 29 checks passed, DRC and
LVS clean; the whole mutant draw is open, and the two-tone power target is
missed after three attempts (section Status and
[signoff/pending](signoff/pending)).

## Targets and results

Each figure names the run that made it; the runs are recorded in
[runs/](runs/README.rst). S4 is the latest whole run of the sign-off command,
on the final layout of run E1 with the GDS of run S3, both modes at all
three corners.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, all modes and corners | 7.272 ns | setup +0.367 ns, hold +0.035 ns (sign-off slack check, 42 items) | S4 |
| Placed timing, slow corner | within 5% of the period | WNS +0.92 ns, TNS 0, ideal clocks | W3 |
| Size | about 54,000 cells at LANES = 3 (about 32,000 before synthesis) | 53,938 cells | E1 |
| Size ceiling | 64,000 cells | 53,980 at synthesis | S4 |
| Start utilization | 53% | 52.98%, die 2419 um | E1 |
| Full-load throughput | 8 tone updates per frame | 8.000 | S4 |
| Loop latency | 26 cycles | 23 worst (tones in bins 5, 7, 9, 11) | unit-loop |
| Flip-flops behind a clock gate | 90% | 93.2% of 8,643 on the final netlist | E1 |
| Idle power | 15% of full load | 14.3% on the routed netlist | E1 |
| Two-tone power | 70% of full load | 74.9% on the routed netlist (missed after three attempts) | E1 |
| Only u_ofifo selected when idle | every cycle | 0 cycles of other macros in the idle window | idle-memories on E1 |
| Core clock insertion | 3.5 ns | 2.033 ns from the pad, slow corner | clock-insertion on E1 |
| Static IR drop | 1.6% at full load | 0.51% on VDD, 0.54% on VSS (sign-off); 0.95% and 0.77% with ten pad feeds (own map) | S4, ir-map on E1 |
| Scan chains | every chain shifts | 14 of 14 chains, five patterns | scan-shift on E1 |
| Control outputs known after reset | every cycle | 0 unknown in 500 host cycles | netlist-xcheck on E1 |
| BIST on the final netlist | passes | the bist run passes on the synthesized and final netlists | S4 gatesim |
| Coverage | 90% of lines and branches | 99.2% and 98.6% | S4 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (missed), 16 of 20 | S4 |
| DRC and LVS | clean | DRC clean (main and density rules in S4, the extra rules as well in X1), LVS clean (25 items) | S4, X1 |

## Status

The RTL is frozen. The outline that the frozen netlist gives is a die of
2419 um by 2419 um (5.852 mm2), with the core from (355.20, 355.32) to
(2064.00, 2063.88) um at a start utilization of 52.98% (run E1, Dufur-PM
floorplan and power grid, section 2.3). From here on an RTL change needs a
reason from a report, a review finding or a failing test.

Done: specification, interface specification, integration notes and design
review record; the bit-accurate model and its tests; the full RTL at
LANES = 3 with its unit benches; the top-level testbench (eleven runs, each
matching the model bit for bit); synthesis with leaf clock gates; the
floorplan sized from the netlist, the power grid, the scan swap and
placement with repair; scan stitching, clock trees, routing, the repair on
extracted wires, fill cells and the GDS with bond pads, seal ring and an own
metal fill; four whole sign-off runs (S1 to S4) and the fixes they called
for; the own checks
of scan shift, netlist unknowns, gated flip-flops, clock insertion, idle
memory selection, the power ratios on the routed netlist and the full-load
IR map; the hand-off views.

Open: the two-tone power ratio (74.9% against 70%) and the whole mutant
draw (25 of 30, the
survivors analysed in the Dufur-PM testbench, section 6.1). The kit's extra
DRC rules are left out of the sign-off configuration, as a release of over
10,000 cells leaves them out; run X1 judged them once on the same GDS and
found nothing.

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
