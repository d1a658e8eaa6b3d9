# Cecina-LLR

Cecina-LLR is the link-layer retry unit of a chiplet I/O die: eight
die-to-die ports, each framing 256-byte fabric flits with a sequence number,
an Ack field and two CRC-16s, keeping a copy in a retry buffer and replaying
go-back-N on a Nak. It is built in ASAP7 at 1.125 GHz as a top level
(`cecina_llr`, with sixteen 256 x 128 SRAMs, the bank controllers, the clock
dividers and an AHB-Lite register port) over eight copies of one hardened
partition (`llr_port`). The specification is in `doc/`.

![Top-level layout](doc/images/cecina_llr_layout.png)

The picture shows the routed top of run T1 (575.136 x 282.96 um): eight
partition strips, the centred bank column with its three tiers of SRAM
pairs, and the PLL keep-out at the middle of the south edge. It was drawn
from the final DEF by `scripts/layout_image.tcl`.

## Status

The design is **not signed off**. The partition `llr_port` passed a whole
sign-off run (SIGNOFF PASS, run R3, on commit 18a5dba), but it still misses
its utilization target, and the top `cecina_llr` fails sign-off (run T1).
Each figure below names the run that made it; `runs/runs.rst` gives each
run's commit. The bench and mutant figures are from CI at commit 78d16c9.
Run T1 is the top at commit 23fed4a over the partition of run R2, before
the last two RTL fixes of the receive check and the framer, and has not been
redone over the partition of run R3.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with OCV | 888.9 ps | partition setup +72.3 ps, hold +8.6 ps | R3 sign-off |
| | | top setup -372 ps, hold -135 ps (misses) | T1 sign-off |
| Sustained rate, worst port and direction | 16.0 cycles per flit | 16.0 | bench, test=workload |
| Nak to first replayed beat, transmitter between flits | 11 cycles | 9 | bench, test=nak |
| Divided clocks in phase after reset | checked edge by edge | holds | bench, test=clocks |
| Skew within each domain, all levels | 100 ps | clk_lnk 57.7, clk_fab 65.4 (flow report) | T1 |
| clk_lnk to divided clocks at crossing registers | 80 ps | 30 or less (flow report); own per-instance report not written | T1 |
| Insertion delay from the PLL pin, clk_lnk | 595 ps | 541.5 (flow report) | T1 |
| Insertion delay, divided clocks | 715 ps | 551.9 (flow report) | T1 |
| Partition utilization | 52% | 53.5% (miss) | R3 sign-off |
| Top channels | 12 um | 6 um between partitions, 12 um at the ends | F1, floorplan check |
| SLVT share | 28% of cells | 0% | R2, R3 |
| Static IR drop per rail | 3% summed | partition 0.38% (1.0% share), top 1.18% (2.0% share) | R3, T1 sign-off |
| Cells | about 204,000 | 8 x 23,317 + 9,053 = 195,589 after synthesis | R3, T1 |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 and 18 (R3), top passes both bars | CI |
| Coverage, lines and branches | 90% | partition 98.9% and 98.5% (R3), top 99.1% and 98.8% (T1) | sign-off coverage |

Closed:

- The specification, interface specification, design review and integration notes (`doc/`).
- The protocol and retry-pipeline models, run by `make model` (`doc/models.rst`).
- The full RTL at full size, `RX_FIFO_FLITS` = 4 set by the first synthesis (run S2).
- The self-checking bench: eleven runs passing at both levels, with mutants above both bars at both levels.
- The four-state reset check (`make xcheck`) and the floorplan check (`scripts/check_floorplan.py`).
- The partition placed within the period at SS (run P2, +28.5 ps), then routed to GDS: whole
  sign-off passes (run R3), with setup +72.3 ps, hold +8.6 ps, clock latency 340 ps, skew 27 ps,
  DRC and LVS clean, IR 0.38%.

Open:

- Partition: final utilization 53.5% against 52%. Insertion delay inside the partition 270 to
  340 ps against the plan's 250 ps share.
- Top: hold at the partitions' clk_fab and clk_sb inputs and setup on the fabric ready and valid
  outputs miss, because those port budgets count from the clock gate and leave out the partition's
  tree; the reset bounds miss for the same reason (run T1). DRC shows M6.W.2 and V7.M7.EN.1 at the
  grid's M5 to M8 via stacks. The top was not rebuilt over the latest partition.
- Not written yet: flat timing across the hierarchy, the per-instance crossing-skew report, the
  scan shift simulation, and the own measurement of clock-pin slew.
- `runs/signoff.csv` holds the partition's figures of run R3 only. The RTL is not frozen.

The open items of the sign-off runs stand in `signoff/pending` with their figures.

## Test command

    make ci

CI runs `.ci/run`, which calls this command on a clean checkout. It runs the
testbench, the mutants and the design checks of sign-off at both levels,
the partition flow through placement with its checks, the equivalence proof
of the placed partition netlist against the RTL, the early sign-off checks of
both levels and the floorplan check.

## Tools

The project needs the sign-off command `signoff` (installed on the build
machine, version 1.6d), which is the project's sign-off: only its SIGNOFF PASS
counts. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, with the command lines in
`tools/tools.mk`. The open tools used besides are Verilator, OpenROAD (for
pictures), KLayout and Python 3. The protocol models (`make model`, outside
CI) need the Debian package `rumur`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, simulation models of kit cells |
| `model/` | protocol and pipeline models, reference model |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, scan, placement, tree, routing and view scripts |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/`, `tests/` | own checks and their test inputs |
| `runs/` | run table and run records |
