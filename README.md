# Cecina-LLR

Cecina-LLR is the link-layer retry unit of a chiplet I/O die: eight
die-to-die ports, each framing 256-byte fabric flits with a sequence number,
an Ack field and two CRC-16s, keeping a copy in a retry buffer and replaying
go-back-N on a Nak. It is built in ASAP7 at 1.125 GHz as a top level
(`cecina_llr`, with sixteen 256 x 128 SRAMs, the bank controllers, the clock
dividers and an AHB-Lite register port) over eight copies of one hardened
partition (`llr_port`). The specification is in `doc/`.

![Top-level layout](doc/images/cecina_llr_layout.png)

The picture shows the routed top of the release run V2 (574.848 x 297.54
um): eight partition strips, the centred bank column with its three tiers
of SRAM pairs, the PLL keep-out at the middle of the south edge, the top's
own cells in the channels and the clock wires (blue), with the trunk
running round the keep-out to the port clock gates. It was drawn from the
final DEF by `make layout-image-final` (`scripts/layout_image.tcl`), which
also draws the partition (`doc/images/llr_port_layout.png`).

## Status

**Release 1.2 (revision B), made by run V4 on commit 410ea27, not signed
off: the slack comparison misses its 2 ps target (6 endpoints at SS, none at
FF), and the top's hand-off timing check misses its 1 ps bound for both
revisions. Release 1.1 (revision A), signed off.**

Release 1.1 is commit 570ca99. The release run
V2 ran `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it with an
empty build folder and four threads (`runs/v2_release.rst`). Both levels gave
SIGNOFF PASS under the release bars, with the lock, the outline goals, every
planted fault and the record of runs R8 and T7 compared, and every one of
the project's own checks passed (`make signoff: every step passed`), with
`signoff/pending` empty. Release 1.0 (commit cf4a8d8, run V1) was not signed
off; release 1.1 fixes its two misses at their cause and changes no RTL.

Revision B adds a link-down interrupt (IRQ_STATUS and IRQ_ENABLE bits 15:8,
VERSION 0x4C4C5202) as an ECO on the routed top that `make` rebuilds from
release 1.1's scripts, with the RTL, reference-model and bench changes as
patches in `eco/` (specification, section 17; interface specification,
section 7). The commits after 570ca99 leave release 1.1's RTL, constraints
and layout scripts as they are, so `make` still rebuilds its databases, and
the ECO stage checks that the rebuilt top's DEF equals the one of V2 before
it starts.

Release 1.2 was first made by run V3 (commit 9680b2c, `runs/v3_release.rst`)
with the layout of run B10, where 24 endpoints at SS and 3 at FF lost more
than 2 ps in the slack comparison (worst 7.1 ps). Since then the ECO stage
places the new cells at the centroid of their pins, keeps those that load
new cells only to the near-empty rows above the register block, and feeds
the new clock leaf through a small buffer beside its parent net's driver
(commit 2ae66fb; specification, section 17.3). Trials B12 to B28 led
there, and B31 to B33 after it changed nothing (`runs/b1_revb_eco.rst`):
B33 gave the new and tapped nets beside the victims twice the spacing and
lost more elsewhere, and B32, timed on B29's wires, found that the low
threshold for one cell of each victim path gains at least 5.3 ps at SS, so
that each setup loss became a hold loss at SS on the same path. The
record run B30 (a clean clone of 2ae66fb with an empty build folder) gave
SIGNOFF PASS for the partition and for revision B's configuration
`cecina_llr_eco` and wrote revision B's rows of `runs/signoff.csv`; its
layout equals that of run B29, which first ran the own checks of revision
B in the working build folder.

Release 1.2 is now commit 410ea27. Its release run V4
(`runs/v4_release.rst`) ran `make signoff SIGNOFF_FLAGS=--release` with
four threads in B30's clone, brought to that commit; it rebuilt no layout
and ran every sign-off run and own check again (158 minutes). The
partition, the released top and revision B each gave SIGNOFF PASS under
the release bars, with the lock, the goals, the frozen table, every
planted fault and the record compared, and every own check of both
revisions passed but three steps, the slack comparison and the top's
hand-off check of each revision, whose two items stay open in
`signoff/pending`:

- The endpoint slack comparison (`make slack-compare`) misses its 2 ps
  target. In V4, as in B29, 6 endpoints at SS lose more than 2 ps in the
  functional mode (worst 2.65 ps) and 7 in the shift mode (worst 2.95 ps),
  none at FF.
  On each path one released net gains 0.28 to 0.59 fF of coupling from a
  tapped or new wire beside it, the taps of `link_up_sample[7:5]` the
  largest group, and the registers of the leaf beside the new one are
  clocked 1.48 ps later.
- The top's hand-off timing check (`handoff-check` and
  `revb-handoff-check`; first run H1, commit 974e8b2, on V3's build folder)
  misses its 1 ps bound: every top endpoint equals the working constraints
  within 0.001 ps and no path is unconstrained, but in V4 the setup WNS in
  OpenSTA is 13.16 ps (revision A) and 6.13 ps (revision B; 2.45 ps with
  V3's layout) above the router's timer, with the slow corner alone in
  the router's session as with both (run H2).
  The router's timer gives the top's `clk_fab` port paths no reconvergence
  credit, with the working constraints as with the hand-off ones
  (`tools/README.rst`), while OpenSTA does, and the sign-off command's
  setup slack of the released top (32.35 ps) lies near OpenSTA's figure.
  This row starts with 'tool:'. `make signoff` therefore fails the hand-off
  check of both revisions (the partition's passes); release 1.1's
  signed-off state rests on its own commit, whose check timed the partition
  only.

The figures below come from run V2 (commit 570ca99) unless a row names
another run. `runs/runs.rst` lists every run with its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with OCV | 888.9 ps period | partition setup +69.2 ps, hold +4.3 ps (FF) | V2 sign-off |
| | | top setup +32.4 ps, hold +11.7 ps (FF) | V2 sign-off |
| | | flat, functional: setup +18.5 ps at SS, hold +5.3 ps at FF | V2 flat timing |
| | | flat, shift: setup +232.3 ps at SS, hold +5.3 ps at FF; every partition scan pin +32.3 ps or more | V2 flat timing |
| Sustained rate, worst port and direction | 16.0 cycles per flit | 16.0 | bench, test=workload |
| Nak to first replayed beat, transmitter between flits | 11 cycles | 9, also at each of 16 offsets of a Nak across a replay timer expiry | bench, test=nak |
| Credit round trip with four FIFO entries | full rate at the specification's longest link latency | 16.0 cycles per flit with the partner 25 cycles slower (loop 64 cycles) | bench, test=round_trip |
| Divided clocks in phase after reset | checked edge by edge | holds | bench, test=clocks |
| | | first edge on clk_lnk edge 6 after every release, at every gate and forwarded pin, no glitch | `make phase-report`, V2 netlists with SDF at SS and FF |
| Skew within each domain, all levels | 100 ps | lnk 70.8 (SRAM clock pins counted), fab 38.9, sb 13.0 (SS) | V2 clock report |
| clk_lnk to divided clocks at crossing registers, every instance | 80 ps | worst 26.0 (u_port4, SS), 31.5 (top, FF) | V2 clock report |
| Insertion delay from the PLL pin, clk_lnk | 595 ps | 568.1 (SS, an SRAM clock pin) | V2 clock report |
| Insertion delay, divided clocks | 715 ps | fab 565.2, sb 556.5 (SS) | V2 clock report |
| Port registers about their mean | 5% of the period | clk_lnk 37.0 of 44.4 ps (FF), clk_fab 20.5 of 88.9 ps (FF) | V2 clock report |
| Partition utilization | 52% | 51.78% | V2 layout targets |
| Outline goals | partition 12,700 to 13,100 um2, top at most 171,500 um2 | 13,093.0 and 171,040 um2 | V2 sign-off goals |
| Top channels | 12 um | widest 11.95 um (end channels) | V2 layout targets |
| SLVT share | 28% of cells | 0% | V2 layout targets |
| Static IR drop per rail, levels summed | 3% | VDD 0.43 + 1.08 = 1.51%, VSS 0.41 + 0.87 = 1.28% | V2 sign-off and layout targets |
| Cells | about 204,000 | 8 x 23,359 + 9,053 = 195,925 logic cells | V2 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 and 19, top 28 and 20 | V2 sign-off |
| Surviving mutants proved equivalent | no limit | 5 of 6 (24, 27, 31, 20 and 7); 90 undecided | M2 |
| Coverage, lines and branches | 90% | partition 99.7% and 99.3%, top 99.7% and 99.4% | V2 sign-off |
| Scan chains shifted | every chain | 4 of 4 (partition), 36 of 36 (top) | V2 scan shift |

![Revision B: the whole top and the register block's channel](doc/images/cecina_llr_revb.png)

The picture shows revision B's layout of run V4 (byte-identical to B29's
and B30's): the whole top, and the register block's channel at its west
edge close up, with the 189 cells of revision B in red, most in the rows
just above the register block. `make revb-picture` drew it from the final
DEF.

Revision B's figures differ from revision A's as below. The last column
comes from the release run V4 (commit 410ea27), whose layout is
byte-identical to those of B29 and B30 and whose figures equal theirs; the
column before it gives release 1.2 as V3 made it, with B10's layout.

| Figure | Target | Revision A (V2) | Revision B, V3 (B10 layout) | Revision B, V4 |
|---|---|---|---|---|
| Top setup, SS with OCV (sign-off) | 0 | +32.4 ps | +12.9 ps | +12.4 ps (`u_port7/sts_link_up` to `read_data[15]`) |
| Top hold, FF (sign-off) | 0 | +11.7 ps | +11.7 ps, shift mode included | +11.7 ps functional, +1.3 ps shift (`ahb_hwrite` to `read_data[8]`) |
| Flat functional setup, SS | 0 | +18.5 ps | +6.5 ps (`ahb_haddr[4]` to `read_data[0]`) | +5.7 ps (the same path) |
| Flat hold, FF, both modes | 0 | +5.3 ps | +5.3 ps | +5.3 ps |
| Flat shift setup, SS | 0 | +232.3 ps | +232.0 ps | +232.2 ps |
| Cells added, removed, resized, moved | at most 240, 0, none set, 0 | | 187, 0, 5, 0 | 189, 0, 2, 0 |
| Nets rerouted | at most 300 | | 267 | 255 |
| Endpoints outside the change losing over 2 ps | none | | 24 at SS (worst 7.1 ps), 3 at FF (3.3 ps), functional mode | 6 at SS (worst 2.65 ps), none at FF, functional mode; 7 at SS in the shift mode |
| Top logic cells, cell area | | 9,053, 7,107.1 um2 | 9,122, 7,127.9 um2 | 9,122, 7,128.5 um2 |
| Power, IR drop of the top (VDD) | 3% summed | 186.6 mW, 1.08% | 186.6 mW, 1.08% (summed 1.51%) | 186.6 mW, 1.08% (summed 1.51%) |
| clk_fab sinks, skew (SS, FF) | 100 ps | 88,728; 38.9, 41.7 ps | 88,744; 38.9, 41.7 ps | 88,744; 38.9, 41.8 ps |
| Crossing skew, worst instance | 80 ps | 26.0 (u_port4, SS), 31.5 (top, FF) | 26.0 (u_port4, SS), 31.6 (top, FF) | 26.0 (u_port4, SS), 31.5 (top, FF) |
| Top chain 33 | every chain shifted | 664 flops | 680 flops, 36 of 36 chains shifted | 680 flops, 36 of 36 chains shifted |
| VERSION | | 0x4C4C5201 | 0x4C4C5202 | 0x4C4C5202 |
| Abstract (LEF) | unchanged | | byte-identical (`make revb-lef-check`) | byte-identical (`make revb-lef-check`) |
| Top hand-off check, setup WNS in OpenSTA against the router's timer | 1 ps | 13.16 ps (runs H1 and V4) | 2.45 ps (run H1) | 6.13 ps (V4) |
| Mutants, coverage (revision B bench) | 26 of 30, 14 of 20; 90% | 28 and 20; 99.7%, 99.4% | 28 and 20; 99.7%, 99.4% | 28 and 20; 99.7%, 99.4% |

The figures of the SRAM paths rest on the SRAM's typical-only timing view
and are estimates. Each SRAM is counted at 3.5 mW for IR drop.

Closed:

- The specification, interface specification, design review and integration notes (`doc/`),
  with a verification section that lists the bench runs, the surviving mutants with every
  attempt to prove them, and the planted faults.
- The protocol and retry-pipeline models (`make model`, `doc/models.rst`), at the
  specification's rules. A fault is combined with each of the three resets, every run passes
  within five minutes, and each earlier rule and each new broken rule is shown failing.
- The full RTL at full size; `RX_FIFO_FLITS` = 4 (run S2). After the freeze it changed once
  (commit a3e61f6), for counterexample M8. Release 1.1 changed no RTL.
- The self-checking bench: twelve runs at both levels. Mutants above both bars, coverage over
  99%.
- Both levels to GDS with SIGNOFF PASS in runs R8 and T7, whose figures `runs/signoff.csv`
  records, and in the release run V2, which compared its figures with that record. The final
  DEFs of V2 are byte-identical to those of R8 and T7.
- Flat timing in both modes at SS and FF. The partition's scan inputs take a shift-mode hold
  budget 45 ps ahead of the mean arrival, the early arrival that the top delivers to a chain's
  first flop behind another clock gate (`runs/w1_scan_budget_and_handoff.rst`). The flat run
  lists the worst slack through every partition scan pin.
- The partition's hand-off timing check at its 1 ps bound. The 10.74 ps of V1 came from two
  differences between the router's timer and OpenSTA, both shown on small cases in
  `tools/README.rst`, and the check now times the same hand-off files in both. Every layout
  session after the tree reads the constraints once its parasitics are in, and prints the
  register that each budget counts from.
- The clock report counts the sixteen SRAM clock pins as clk_lnk sinks. The SRAM taps were
  moved from a 45 ps to a 10 ps lead, each through a buffer of its own, which brought the
  clk_lnk skew from 132.8 ps (V1) under the 100 ps limit (`runs/w2_sram_clock_pins.rst`).
- The forwarded clocks measured at their pins by static timing at SS and FF against the mean
  arrival that their budgets count from, with the windows the chip must allow (integration
  notes, section 5).
- Planted faults in both configurations (`tests/faults/`), each caught, and a fault input for
  each own check (`make help`).
- Hand-off views of both levels (`make handoff`): GDS, LEF (the PLL keep-out left open),
  Liberty at SS, TT and FF, netlist, SPEF, a standalone SDC of each mode and corner with every
  port delay resolved to a number, the per-instance crossing-skew report, the divided clock
  start report, a GDS check and a manifest naming commit and run.
- The plan's aim for the top's setup margin (+20 ps) is met: +32.4 ps.
- Revision B: the specification of the new bits at every meeting of requests
  (interface specification, section 7), its review (findings E1 to E12 of
  the design review, each fixed or answered), the patches of the RTL, the
  reference model and the bench in `eco/`, the ECO stage on the rebuilt
  released top, and its sign-off configuration with a frozen table
  (ports, pins, pin order, outline, placement and clock tree) and the
  estimate's goals. The bench covers each new bit, each reset alone in mid
  traffic and the first access after it, and the cases of section 7.2; a
  planted fault in the RTL patch fails it. The cases of review finding E8
  (the retry limit reached on a disabled port, UPs shorter than a clk_fab
  cycle, and the link-down bit against the first PORT_STATUS read of 0) are
  in the bench, and so are drops by `rst_sb_n`, a partner restart and
  `rst_lnk_n` on ports disabled with their links UP and no error (rst_sb
  run, commit fbdfd22; the sign-off figures of the bench are unchanged).
  Its own checks pass on the revision B layout (run V4) but for the
  slack comparison and the top's hand-off check, and its abstract equals
  revision A's. The record run B30 from a clean clone gave SIGNOFF PASS and
  wrote the configuration's rows of `runs/signoff.csv`, and the release run
  V4 gave SIGNOFF PASS for all three configurations under the release bars.

Open (none of them a miss of a specification limit):

- clk_lnk insertion delay 568.1 ps at SS, within the 595 ps limit but 8.1 ps over the plan's
  aim of 560 ps. The latest sink is now an SRAM clock pin.
- Mutant 90 stays undecided after three attempts (PDR, and k-induction strengthened twice, run
  M2); its reason (specification, section 15.2) remains argued. The proof of mutant 7 is not
  shown to be free of vacuity: a bounded cover did not reach a whole flit through slot 7 within
  49 steps. The proofs cover one unit each with its other inputs free, and slice the data path
  to one bit.
- The IR figures hold every M9 strap at the supply, so the drop of a bump pattern is not
  modelled.
- The protocol models combine one fault with one reset per run. Two kinds of reset meet in
  one run only as `rst_lnk_n` at one end and `rst_sb_n` at the other, without a fault
  (`doc/models.rst`).
- The flat timing runs in OpenSTA; `tools/README.rst` gives the reason.
- Revision B: the slack comparison's 2 ps target, 6 endpoints over it at SS (see Status).
  Revision B's own hold path `ahb_hwrite` to `read_data[8]` meets the shift mode at FF by
  1.3 ps only (V4 sign-off), where the stage's session repaired it to 40 ps. In the bench a link comes UP
  at a clk_fab edge, so an UP of one clk_lnk cycle is never sampled; the bench shows that one
  and longer ones, and no shorter UP that a sample sees can be made at the pins.
- The top's hand-off timing check, both revisions: its WNS comparison with the router's timer
  misses the 1 ps bound by a timer difference (see Status, runs H1 and V4). The partition's
  passes.

## Sign-off

    make signoff

rebuilds both levels from the checkout to GDS and revision B from the
rebuilt top, runs the sign-off command on the partition, the top and
revision B (`signoff/cecina_llr_eco.toml`), builds the hand-off views and
runs the project's own checks on both revisions (`make xcheck`, `make
scan-shift-port`, `make scan-shift-top`, `make flat-timing`, `make
clock-report`, `make phase-report`, `make layout-targets`, `make
handoff-check`, their `revb-` versions, `make revb-lef-check` and `make
slack-compare`). It runs every step and fails at the end if any step
failed. Each own check has a
fault target (`make help`) that must fail on a bad input kept in
`tests/cases/`. A release run gives `SIGNOFF_FLAGS=--release`; the sign-off
command then compares its figures with `runs/signoff.csv`, which a run of
its own writes beforehand with `signoff run CONFIG --record`.

## Test command

    make ci

CI runs `.ci/run`, which calls this command on a clean checkout. It runs the
testbench, the mutants, coverage and the design checks of sign-off at both
levels, the partition bench with skewed lnk resets, the four-state reset
check, the partition flow through placement with its checks, the
equivalence proof of the placed partition netlist against the RTL, the
early sign-off checks of both levels and the floorplan check, and the
lock, design and bench checks of revision B's configuration on its patched
copy. `.ci/run` on a clean clone of commit 083e65e with an
empty HOME passed in 656 s (11 minutes, against the 20-minute aim).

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
