# Cecina-LLR

Cecina-LLR is the link-layer retry unit of a chiplet I/O die: eight
die-to-die ports, each framing 256-byte fabric flits with a sequence number,
an Ack field and two CRC-16s, keeping a copy in a retry buffer and replaying
go-back-N on a Nak. It is built in ASAP7 at 1.125 GHz as a top level
(`cecina_llr`, with sixteen 256 x 128 SRAMs, the bank controllers, the clock
dividers and an AHB-Lite register port) over eight copies of one hardened
partition (`llr_port`). The specification is in `doc/`.

![Top-level layout](doc/images/cecina_llr_layout.png)

The picture shows the routed top of the release run V1 (574.848 x 297.54
um): eight partition strips, the centred bank column with its three tiers
of SRAM pairs, the PLL keep-out at the middle of the south edge, the top's
own cells in the channels and the clock wires (blue), with the trunk
running round the keep-out to the port clock gates. It was drawn from the
final DEF by `make layout-image-final` (`scripts/layout_image.tcl`), which
also draws the partition (`doc/images/llr_port_layout.png`).

## Status

Release 1.0 is commit cf4a8d8; the commits after it change only documents,
run records and the pictures. The release run V1 ran
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of it with an empty
build folder (`runs/v1_release.rst`). Both levels gave SIGNOFF PASS under the release
bars, with the lock, the outline goals, every planted fault and the record
of runs R7 and T6 compared. The design is nevertheless **not signed off**:
two of the project's own checks in the same `make signoff` failed (flat
timing in the shift mode at FF, and the hand-off timing check), so the run
ended with `make signoff: failed: flat-timing handoff-check`. Each is listed
under Open with its figure and cause, and `signoff/pending` holds a row
for each. Neither is an item of the sign-off command, and V1 ran with the
list empty.

The figures below come from run V1 (commit cf4a8d8) unless a row names
another run. `runs/runs.rst` lists every run with its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with OCV | 888.9 ps period | partition setup +69.1 ps, hold +6.3 ps (FF) | V1 sign-off |
| | | top setup +20.7 ps, hold +13.1 ps (FF) | V1 sign-off |
| | | flat, functional: setup +7.5 ps at SS, hold +7.5 ps at FF | V1 flat timing |
| | | flat, shift: setup +184.9 ps at SS, hold **-4.3 ps** at FF (3 ends, open) | V1 flat timing |
| Sustained rate, worst port and direction | 16.0 cycles per flit | 16.0 | bench, test=workload |
| Nak to first replayed beat, transmitter between flits | 11 cycles | 9, also at each of 16 offsets of a Nak across a replay timer expiry | bench, test=nak |
| Credit round trip with four FIFO entries | full rate at the specification's longest link latency | 16.0 cycles per flit with the partner 25 cycles slower (loop 64 cycles) | bench, test=round_trip |
| Divided clocks in phase after reset | checked edge by edge | holds | bench, test=clocks |
| | | first edge on clk_lnk edge 6 after every release, at every gate and forwarded pin, no glitch | `make phase-report`, V1 netlists with SDF at SS and FF |
| Skew within each domain, all levels | 100 ps | lnk 65.2, fab 41.4, sb 14.5 (SS) | V1 clock report |
| clk_lnk to divided clocks at crossing registers, every instance | 80 ps | worst 27.7 (u_port5, SS), 17.3 (FF) | V1 clock report |
| Insertion delay from the PLL pin, clk_lnk | 595 ps | 564.7 (SS) | V1 clock report |
| Insertion delay, divided clocks | 715 ps | fab 561.5, sb 550.8 (SS) | V1 clock report |
| Port registers about their mean | 5% of the period | clk_lnk 27.0 of 44.4 ps (FF), clk_fab 22.5 of 88.9 ps (FF) | V1 clock report |
| Partition utilization | 52% | 51.67% | V1 layout targets |
| Outline goals | partition 12,700 to 13,100 um2, top at most 171,500 um2 | 13,093.0 and 171,040 um2 | V1 sign-off goals |
| Top channels | 12 um | widest 11.95 um (end channels) | V1 layout targets |
| SLVT share | 28% of cells | 0% | V1 layout targets |
| Static IR drop per rail, levels summed | 3% | VDD 0.43 + 1.07 = 1.50%, VSS 0.41 + 0.87 = 1.28% | V1 sign-off and layout targets |
| Cells | about 204,000 | 8 x 23,359 + 9,053 = 195,925 logic cells | V1 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 and 19, top 28 and 20 | V1 sign-off |
| Coverage, lines and branches | 90% | partition 99.7% and 99.3%, top 99.7% and 99.4% | V1 sign-off |
| Scan chains shifted | every chain | 4 of 4 (partition), 36 of 36 (top) | V1 scan shift |

The figures of the SRAM paths rest on the SRAM's typical-only timing view
and are estimates. Each SRAM is counted at 3.5 mW for IR drop.

Closed:

- The specification, interface specification, design review and integration notes (`doc/`),
  with a verification section that lists the bench runs, the surviving mutants and their
  reasons, and the planted faults.
- The protocol and retry-pipeline models (`make model`, `doc/models.rst`), at the
  specification's rules; every run passes (930 s), and each earlier rule, counterexample
  M8 included, is shown failing again.
- The full RTL at full size; `RX_FIFO_FLITS` = 4 (run S2). After the freeze it changed once
  (commit a3e61f6): no replay read is granted in the cycle of a Nak's rewind, which closes
  counterexample M8 (a timer expiry next to a Nak had delayed the Nak's replay to cycle 24).
- The self-checking bench: twelve runs at both levels, among them the credit round trip at a
  partner delay of 25 cycles and a sweep of a Nak over the replay timer's expiry; the partner
  fails any Ack field that falls behind. Mutants above both bars, coverage over 99%.
- Both levels to GDS with SIGNOFF PASS in runs R7 and T6, whose figures `runs/signoff.csv`
  records, and in the release run V1, which compared its figures with that record.
- Planted faults in both configurations (`tests/faults/`), each caught: a fabric gate one
  clk_lnk cycle late, swapped bank halves, a replay that keeps its stored Ack, a replay read
  granted in a Nak's rewind cycle, and clk_fab with clk_sb's edges (release runs).
- The worst sign-off paths of each level, clock group and mode (`runs/v1_release.rst`).
- Hand-off views of both levels (`make handoff`): GDS, LEF (the PLL keep-out left open),
  Liberty at SS, TT and FF, netlist, SPEF, a standalone SDC of each mode and corner with every
  port delay resolved to a number, the per-instance crossing-skew report, the divided clock
  start report, a GDS check and a manifest naming commit and run.
- The project's own checks in `make signoff`: four-state check, scan shift of every chain,
  clock reports, the divided clock start report and the layout targets pass on V1.
- The plan's aim for the top's setup margin (+20 ps) is met: +20.7 ps.

Open:

- Flat timing, shift mode at FF: hold -4.3 ps at 3 ends (`scan_in[0]`, `[8]` and `[20]` into
  the first flop of chain 0 of ports 0, 2 and 5). The top's input budget counts from a fabric
  register, and that first flop is clocked from the sideband gate about 67 ps later. The
  partition's sign-off and the top's (which times each partition by its functional-mode view)
  both pass and do not see the pair. A hold margin on the partitions' scan inputs in the shift
  mode, or a delay on the top's scan input nets by ECO, would close it. Trial E1 put one
  buffer ahead of each partition scan input in the top's ECO stage and gave +7.5 ps with the
  other flat figures unchanged (`runs/e1_scan_hold_trial.rst`); it ran through no sign-off
  and is not in the release.
- Hand-off timing check (`make handoff-check`): the partition's hand-off netlist, SPEF and SDC
  give a setup WNS of 63.02 ps in a plain OpenSTA session, against 52.28 ps in the flow's final
  session, 10.74 ps apart against a bound of 1 ps. Endpoint by endpoint the hand-off and working
  SDCs agree within 0.001 ps in the plain timer; the flow's session times the clk_fab output
  budget of `sts_crc_errors[3]` against a reference register 49 ps earlier than the mean
  arrival that the plain timer takes. The cause inside the router's timer is not settled. The
  bound was met on the layouts of run R6 (25.207 against 24.493 ps), and sign-off reads
  +69.1 ps.
- clk_lnk insertion delay 564.7 ps at SS, within the 595 ps limit but 4.7 ps over the plan's
  aim of 560 ps.
- Six mutants survive (partition 7, 20, 24 and 90, top 27 and 31). Each was applied by hand,
  passed all twelve runs and matched the unmutated RTL at every output after reset; the
  reasons (specification, section 15.2) are argued, not proved by a tool. The equivalence
  tool gave no answer on mutants 27 and 31.
- The LEF abstract covers the three clock pins on M5 (y = 35.00 to 35.24 um), which are then
  reachable only from their south edge, facing the keep-out.
- The IR figures hold every M9 strap at the supply, so the drop of a bump pattern is not
  modelled. The forwarded clocks' arrival is given in the integration notes as an estimate
  (clk_fab_out 28.6 ps ahead of the clk_fab port mean at FF), not checked against a budget.
- The protocol models combine a fault with `rst_sb_n` only, not with `rst_lnk_n` or `rst_fab_n`.
- The flat timing runs in OpenSTA; `tools/README.rst` gives the reason.

## Sign-off

    make signoff

rebuilds both levels from the checkout to GDS, runs the sign-off command on
the partition and then on the top, builds the hand-off views and runs the
project's own checks (`make xcheck`, `make scan-shift-port`,
`make scan-shift-top`, `make flat-timing`, `make clock-report`,
`make phase-report`, `make layout-targets`, `make handoff-check`). It runs
every step and fails at the end if any step failed. Each own check has a
fault target (`make help`) that must fail on a bad input kept in
`tests/cases/`. A release run gives `SIGNOFF_FLAGS=--release`; the sign-off
command then compares its figures with `runs/signoff.csv`, which a run of
its own writes beforehand with `signoff run CONFIG --record`.

## Test command

    make ci

CI runs `.ci/run`, which calls this command on a clean checkout. It runs the
testbench, the mutants, coverage and the design checks of sign-off at both
levels, the four-state reset check, the partition flow through placement
with its checks, the equivalence proof of the placed partition netlist
against the RTL, the early sign-off checks of both levels and the floorplan
check.

## Tools

The project needs the sign-off command `signoff` (installed on the build
machine, version 1.6d), which is the project's sign-off: only its SIGNOFF PASS
counts. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, with the command lines in
`tools/tools.mk` and the other make includes in `tools/`. The open tools used
besides are OpenSTA (flat timing, for the reason given in `tools/README.rst`,
and the hand-off check), Verilator, Yosys (cell models for the scan shift),
OpenROAD (pictures, hand-off SDCs), KLayout and Python 3. The protocol
models (`make model`, outside CI) need the Debian package `rumur`. The
working SDCs source the sign-off command's `sdc.tcl` (in `/opt/signoff`)
for their port budgets; the hand-off SDCs are written out with every delay
resolved and need nothing else.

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
