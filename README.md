# Cecina-LLR

Cecina-LLR is the link-layer retry unit of a chiplet I/O die: eight
die-to-die ports, each framing 256-byte fabric flits with a sequence number,
an Ack field and two CRC-16s, keeping a copy in a retry buffer and replaying
go-back-N on a Nak. It is built in ASAP7 at 1.125 GHz as a top level
(`cecina_llr`, with sixteen 256 x 128 SRAMs, the bank controllers, the clock
dividers and an AHB-Lite register port) over eight copies of one hardened
partition (`llr_port`). The specification is in `doc/`.

![Top-level layout](doc/images/cecina_llr_layout.png)

The picture shows the routed top of the record run T13 (574.848 x 296.46
um): eight partition strips, the centred bank column with its three tiers
of SRAM pairs, the PLL keep-out at the middle of the south edge, the top's
own cells in the channels and the clock wires (blue), with the trunk
running round the keep-out to the port clock gates. It was drawn from the
final DEF by `make layout-image-final` (`scripts/layout_image.tcl`), which
also draws the partition (`doc/images/llr_port_layout.png`).

## Status

**The design is not signed off.** The record runs of release 1.3 gave
SIGNOFF PASS at both levels, every own check passed on their layouts, and
`make signoff` ended OPEN, because `signoff/pending` lists one miss: the
credit round trip, in which two looped ports carry one flit per 16.80
clk_lnk cycles at the plan's link latency of 21 cycles, against 16.0. The
release run of release 1.3, which may leave nothing open, has not been
made.

The layout of release 1.3 is that of commit 0066165. Its record runs R12
(partition) and T13 (top) are one run of `make signoff` with
`SIGNOFF_FLAGS=--record` and four threads, in a clean clone of that commit
with an empty build folder (2 h 0 min). R12 met setup by 62.0 ps at SS and
hold by 3.4 ps at FF, with the layout of R11 byte for byte, and T13 met
setup by 55.0 ps and hold by 6.8 ps. The run ended:

    make signoff: open, listed in signoff/pending and measured by other runs: credit-round-trip
    make signoff: OPEN, not signed off

Release 1.3 lays both levels out again from the RTL. It carries revision
B's link-down interrupt (IRQ_STATUS and IRQ_ENABLE bits 15:8, VERSION
0x4C4C5202) in `rtl/` and repairs five defects of releases 1.1 and 1.2,
each with a test that failed before the repair (`runs/rtl_changes.rst`):

- `rst_lnk_n` seen one clk_lnk edge apart by the top's and a partition's
  reset synchronizers could deliver a flit with a stale last word. The
  receive FIFO now offers each word until a clk_fab edge has written it
  (specification, sections 7.1 and 9.2). `make bench-skew` runs one
  partition with the divided clocks stopping one edge early or late, at
  every offset around a verdict (192 cases).
- `rst_lnk_n` at one end and `rst_sb_n` at the other could leave the ends
  out of step for good. An end now keeps seq_lost until the partner's first
  CREDIT after a restart, a partner restart in INIT voids the handshake
  taken, and the design review of these rules (section 8, finding V1)
  added a window of 24 clk_sb cycles after `rst_sb_n` in which no sideband
  message is taken (specification, sections 8.3 and 8.4; protocol model
  counterexamples M9, M10 and M12).
- A replay-timer expiry beside a Nak made the Nak loop 23 cycles. No
  replay read is now granted in the cycle before a Nak flit's verdict, and
  a timer replay that the Nak's rewind replaces counts once (section 6.4,
  pipeline model counterexample M11).
- A port disable with a whole flit held left the fabric inside the next
  flit. Every flit whose first word moved before the disable is now sent
  (interface specification, section 4.3).
- The register port answered OKAY without acting in the first clk_fab edges
  after `rst_fab_n`. Such transfers now wait until `llr_regs` can act, and
  `ahb_hreadyout` is high while the pin is asserted (interface
  specification, section 4.7).

Two checks of the flow could not fail and now can: the crossing-skew
report fails the hand-off on a pair over the limit (with a planted fault
of each kind, run in CI), and revision B's frozen table names its new
register bits one by one.

The flow of release 1.3 differs from that of release 1.1 in these ways,
each recorded with the runs that called for it (`runs/n1_release_1_3.rst`):

- The router's estimates before extraction come from the extraction rules
  at both levels. From the platform's layer values, they had put the
  clock trees 20 to 25% later than the extracted layout and padded hold
  that sign-off did not need (951 buffers at the partition's global
  routes, 540 failing ends at the top's ECO stage).
- The partition's core keeps 0.27 um from the east and west edges, and its
  allowance for the tree and repair is 13%, so that the routed partition
  stays under 52% of the core (51.81% in R11, 52.09% in R10).
- The partition's hold repair keeps 10 ps more on paths between two of its
  clocks, which the top's clock gates skew against each other, and leaves
  the status outputs alone.
- Every clock gate of the top is an ICGx4 in LVT, and the top's register
  trees are LVT, as the partitions' are. The weak gates' slow edge at the
  partitions' clock pins had put the partitions' registers 13.6 ps later
  than the top's estimate (trial N11), and the RVT trees had let the bank
  registers run 36.1 ps ahead of the partitions' at FF (trial N12).
- The top's last repair on the routed database (`flow/cecina_llr/eco.tcl`)
  times both modes on the extracted wires, takes hold buffers off every
  path within 60 ps of setup where the extracted hold does not need them,
  takes off the first of two buffers standing together on a failing path,
  and aims 10 ps beyond the repairs' margin. On T12's layout, where it
  took hold buffers off failing paths only, the `clk_fab` input paths kept
  a dozen hold buffers each and 70.1 ps of unused hold at FF, and were the
  top's worst setup paths.

The ECO stage of release 1.2, its configuration `signoff/cecina_llr_eco.toml`
and its own checks (`eco/`, `tools/revb.mk`, `tools/revb_checks.mk`,
`scripts/slack.mk`) are no longer part of the build or CI. They stay in
the tree and run at commit 307c428, the last at which `make` built release
1.2 (run V4, `runs/v4_release.rst`). Release 1.2 (commit 410ea27) was not
signed off: its slack comparison missed the 2 ps target at 6 endpoints at
SS, and its top's hand-off check missed the 1 ps bound. Release 1.1
(commit 570ca99, run V2) was signed off.

The hand-off timing check passes at both levels. At the partition the
setup WNS in OpenSTA on the hand-off files is 58.224 ps against 58.202 ps
in the router's timer, and at the top 55.395 ps against 55.477 ps, on the
register path from `u_port7/sts_crc_errors[11]` to
`u_regs.crc_errors_sample[123]`. The router's timer gives the top's
`clk_fab` port paths no reconvergence credit (`tools/README.rst`, section
6), so the check holds only while such a path is not the top's worst. In
T12 one was (`ahb_hwdata[1]` to `u_regs.read_data[1]`, 25.63 ps in the
router's timer against 38.62 ps in OpenSTA), and the check failed.

The figures below come from the record runs R12 and T13 and from the own
checks on their layouts, unless a row names another run. `runs/runs.rst`
lists every run with its commit, and `runs/n1_release_1_3.rst` records the
layout trials N1 to N14 and the record runs R9 to R12 and T8 to T13.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with OCV | 888.9 ps period | partition setup +62.0 ps (`cfg_replay_timeout[1]`), hold +3.4 ps (FF, shift mode) | R12 sign-off |
| | | top setup +55.0 ps (`u_port7/sts_crc_errors[11]` to `u_regs.crc_errors_sample[123]`), hold +6.8 ps (FF, shift mode) | T13 sign-off |
| | | flat, functional: setup +56.3 ps at SS, hold +7.3 ps at FF | T13 flat timing |
| | | flat, shift: setup +150.9 ps at SS, hold +7.3 ps at FF | T13 flat timing |
| Sustained rate, worst port and direction | 16.0 cycles per flit | 16.0 | bench, test=workload |
| Nak to first replayed beat, transmitter between flits | 11 cycles | 9, with a replay-timer expiry swept cycle by cycle around the verdict | bench, test=nak |
| Credit round trip with four FIFO entries | full rate at the specification's longest link latency | **missed**: two looped ports of the block carry 16.0 cycles per flit up to L_data + L_sb = 20 and 16.80 at the plan's 21 | bench, test=round_trip with ports 3 and 4 looped; specification, section 7.4 |
| Flit delivered whole or not at all, lnk resets one edge apart | every offset around a verdict | 192 cases pass | `make bench-skew` |
| Divided clocks in phase after reset | checked edge by edge | holds | bench, test=clocks |
| | | first edge on clk_lnk edge 6 after every release, at every gate and forwarded pin, no glitch | `make phase-report`, T13 netlists with SDF at SS and FF |
| Skew within each domain, all levels | 100 ps | lnk 53.1 (SS, SRAM clock pins counted), fab 41.9 (FF), sb 9.5 (SS) | T13 clock report |
| clk_lnk to divided clocks at crossing registers, every instance | 80 ps | worst 28.2 (u_port4, SS), 20.2 (top, FF) | T13 clock report |
| Insertion delay from the PLL pin, clk_lnk | 595 ps | 557.1 (SS, an SRAM clock pin) | T13 clock report |
| Insertion delay, divided clocks | 715 ps | fab 547.1, sb 513.9 (SS) | T13 clock report |
| Port registers about their mean | 5% of the period | clk_lnk 27.8 of 44.4 ps (FF), clk_fab 16.5 of 88.9 ps (FF) | T13 clock report |
| Partition utilization | 52% | 51.81% | R12 layout targets |
| Outline goals | partition 12,700 to 13,100 um2, top at most 171,500 um2 | 13,043.3 and 170,419.4 um2 | R12 and T13 sign-off goals |
| Top channels | 12 um | widest 11.95 um (end channels) | T13 layout targets |
| SLVT share | 28% of cells | 0% | T13 layout targets |
| Static IR drop per rail | 3% summed over the levels | partition VDD 0.29%, VSS 0.33%; top VDD 0.99%, VSS 0.91% | R12 and T13 sign-off |
| Cells | about 204,000 | 8 x 23,302 + 9,094 = 195,510 logic cells | T13 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 and 20, top 29 and 20 | R12 and T13 sign-off |
| Surviving mutants proved equivalent | no limit | 7, 21 and 30; 25 from the first lnk reset on | M3 |
| Coverage, lines and branches | 90% | partition 99.4% and 99.0%, top 99.5% and 99.1% | R12 and T13 sign-off |
| Scan chains shifted | every chain | 4 of 4 (partition), 36 of 36 (top) | T13 scan shift |

The figures of the SRAM paths rest on the SRAM's typical-only timing view
and are estimates. Each SRAM is counted at 3.5 mW for IR drop.

Closed:

- The specification, interface specification, design review and integration
  notes (`doc/`), with a verification section that lists the bench runs, the
  surviving mutants with every attempt to prove them, and the planted faults.
  The review of release 1.3's changed rules (findings V1 to V8) is in the
  design review, section 8, each fixed or answered.
- The protocol and retry-pipeline models (`make model`, `doc/models.rst`), at
  the specification's rules. The sideband reset delivers the messages sent
  during it after the release, faults and resets are combined in the runs
  that `doc/models.rst` lists, including `rst_lnk_n` with `rst_sb_n` at one
  end in any order and `rst_sb_n` at both ends at once, and each earlier
  rule and each new broken rule is shown failing.
- The full RTL at full size, `RX_FIFO_FLITS` = 4, with revision B and the
  repairs of release 1.3.
- The self-checking bench: twelve runs at both levels, and the partition
  bench with skewed lnk resets. Mutants above both bars, coverage over 98%.
- Flat timing of both levels in both modes at SS and FF (`make
  flat-timing`), with the partition's scan inputs on a shift-mode hold
  budget 45 ps ahead of the mean arrival
  (`runs/w1_scan_budget_and_handoff.rst`).
- The clock report counts the sixteen SRAM clock pins as clk_lnk sinks, each
  tapped through a buffer of its own (`runs/w2_sram_clock_pins.rst`).
- The forwarded clocks measured at their pins by static timing at SS and FF
  against the mean arrival that their budgets count from, with the windows
  the chip must allow (integration notes, section 5).
- Planted faults in both configurations (`tests/faults/`), each caught, and a
  fault input for each own check (`make help`).
- Hand-off views of both levels (`make handoff`): GDS, LEF (the PLL keep-out
  left open), Liberty at SS, TT and FF, netlist, SPEF, a standalone SDC of
  each mode and corner with every port delay resolved to a number, the
  per-instance crossing-skew report, the divided clock start report, a GDS
  check and a manifest naming commit and run.

Open:

- The credit round trip (`signoff/pending`): two ports of the block carry
  one flit per 16.0 clk_lnk cycles both ways up to L_data + L_sb = 20, and
  one per 16.80 at 21, the plan's longest link latency for four FIFO
  entries. The specification (section 7.4) and the integration notes
  (section 8) state the bound of 20, and the round_trip run holds it. In a
  study outside release 1.3, taking the register `limit` out of the credit
  check in `llr_credit` carried 16.0 cycles per flit up to 22 with the
  benches of both levels passing, but the partition's synthesis then read
  its worst setup slack at SS as −4.37 ps (+5.53 ps before, on an
  untouched path). It needs a new layout and sign-off of both levels.
- The top's hand-off timing check passes only while a register path is
  the top's worst, since the router's timer reads the `clk_fab` port paths
  about 13 ps short of OpenSTA (see above). In T13 the worst `clk_fab`
  port path in OpenSTA (`ahb_hwdata[8]` to `u_regs.read_data[8]`) has
  73.2 ps against the worst register path's 55.4 ps.
- T13's ECO stage took 71 hold buffers off and its hold repair then added
  92, for 80 ends that the router read as meeting hold too narrowly by its
  own allowance for coupling, so the top holds 21 more hold buffers than
  T12. T13's worst hold at FF is 6.8 ps in the shift mode (`ahb_haddr[4]`
  to `u_regs.read_data[5]`); T12 had 14.3 ps. The router's timer reads
  that path at 17.6 ps and OpenSTA on the hand-off files at 9.7 ps, so the
  stage's hold margin of 10 ps rests on a shift-mode reading that is 8 ps
  more hopeful than OpenSTA's on this path.
- The release run of release 1.3, which compares its figures with the
  record of R12 and T13 in `runs/signoff.csv`, has not been made. With the
  credit round trip open it cannot pass.
- Mutant 90 of earlier releases and its argued reason are gone with the
  word offer that it mutated. Run M3 proved the present survivors 7, 21 and 30 on
  the present RTL, and 25 only from the first lnk reset on: from power-up
  its miter shows a different sideband word while `sb_tx_valid` is 0
  (specification, section 15.2).
- The IR figures hold every M9 strap at the supply, so the drop of a bump
  pattern is not modelled.
- The protocol model runs `rst_sb_n` at both ends at once and `rst_lnk_n`
  with `rst_sb_n` at one end in any order, but not `rst_sb_n` at both ends
  one after the other, `rst_lnk_n` apart from a reset of both sidebands,
  or a fault with two kinds of reset (`doc/models.rst`, section 1.4).
- The flat timing runs in OpenSTA; `tools/README.rst` gives the reason.
- In the bench a link comes UP at a clk_fab edge, so an UP of one clk_lnk
  cycle is never sampled.

## Sign-off

    make signoff

rebuilds both levels from the checkout to GDS, runs the sign-off command on
the partition and the top, builds the hand-off views and runs the project's
own checks (`make xcheck`, `make scan-shift-port`, `make scan-shift-top`,
`make flat-timing`, `make clock-report`, `make phase-report`, `make
layout-targets`, `make handoff-check-port` and `make handoff-check-top`).
It runs every step and ends with one of three verdicts, as the sign-off
command does (`scripts/signoff_steps.sh`):

| Verdict | Meaning | Exit |
|---|---|---|
| PASS | every sign-off run gave SIGNOFF PASS, every own check passed, and `signoff/pending` is empty | 0 |
| OPEN | every failure is listed in `signoff/pending`: a sign-off run gave SIGNOFF OPEN, or an own check failed that a row names by its step; or every step passed and a row names a target that other runs measure | 0 |
| FAIL | a step failed that no row names, or a step passed that a row still names | 1 |

Only PASS is signed off. Each own check has a fault target (`make help`)
that must fail on a bad input kept in `tests/cases/`. A release run gives
`SIGNOFF_FLAGS=--release`; the sign-off command then compares its figures
with `runs/signoff.csv`, which a run of its own writes beforehand with
`SIGNOFF_FLAGS=--record`.

## Test command

    make ci

CI runs `.ci/run`, which calls this command on a clean checkout. It runs the
testbench, the mutants, coverage and the design checks of sign-off at both
levels, the partition bench with skewed lnk resets, the four-state reset
check, the crossing report's planted faults on a small case, the partition
flow through placement with its checks, the equivalence proof of the placed
partition netlist against the RTL, the early sign-off checks of both levels
and the floorplan check. `.ci/run` on a clean clone of commit 2b29de4 with
an empty HOME passed in 1,263 s (21 minutes, against the 20-minute aim).

## Tools

The project needs the sign-off command `signoff` (installed on the build
machine, version 1.6d), which is the project's sign-off: only its SIGNOFF PASS
counts. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, with the command lines in
`tools/tools.mk` and the other make includes in `tools/`. The open tools used
besides are OpenSTA (flat timing, for the reason given in `tools/README.rst`,
and the hand-off check), Verilator, Yosys (cell models for the scan shift),
OpenROAD (pictures, hand-off SDCs), KLayout and Python 3. The protocol
models (`make model`, outside CI) need the Debian package `rumur`, and the
miter proofs of the surviving mutants (`make mutant-proofs`, `make
mutant-induction`, outside CI) need SymbiYosys with Yosys, ABC and Z3. The
working SDCs source the sign-off command's `sdc.tcl` (in `/opt/signoff`)
for their port budgets; the hand-off SDCs are written out with every delay
resolved and need nothing else.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of the top and of one partition, simulation models of kit cells |
| `model/` | protocol and pipeline models, reference model |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, scan, placement, tree, routing and view scripts |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/`, `tests/` | own checks and their test inputs |
| `runs/` | run table and run records |
