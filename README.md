# Cecina-LLR

Cecina-LLR is the link-layer retry unit of a chiplet I/O die: eight
die-to-die ports, each framing 256-byte fabric flits with a sequence number,
an Ack field and two CRC-16s, keeping a copy in a retry buffer and replaying
go-back-N on a Nak. It is built in ASAP7 at 1.125 GHz as a top level
(`cecina_llr`, with sixteen 256 x 128 SRAMs, the bank controllers, the clock
dividers and an AHB-Lite register port) over eight copies of one hardened
partition (`llr_port`). The specification is in `doc/`.

![Top-level layout](doc/images/cecina_llr_layout.png)

The picture shows the routed top of run T5 (574.848 x 297.27 um): eight
partition strips, the centred bank column with its three tiers of SRAM
pairs, the PLL keep-out at the middle of the south edge, the top's own cells
in the channels and the clock wires (blue), with the trunk running round the
keep-out to the port clock gates. It was drawn from the final DEF by
`make layout-image-final` (`scripts/layout_image.tcl`), which also draws the
partition (`doc/images/llr_port_layout.png`).

## Status

The design is **not signed off**, because no single `make signoff` run
has yet completed on this commit. Every check that such a run makes passed
on the layouts of commit ba350b1, in runs of their own: the partition
`llr_port` gives SIGNOFF PASS in run R6 and the top `cecina_llr` in run T5,
both recorded in `runs/signoff.csv`, and the project's own checks (flat
timing, clock reports with the per-instance crossing-skew report, scan
shift of every chain, four-state check, layout targets and the divided
clock start report) pass on them. Since then the limits have gained the
frozen outline as a goal of each level (R6: 13,080.5 um2 within 12,700 to
13,100; T5: 170,885 um2 against at most 171,500, both from those runs'
figures; the goals check has not yet run in a whole run), and the
configurations have gained planted faults. `signoff/pending` lists one
item: the bench does not catch a replay that keeps its stored Ack.

The figures below come from the layouts built at commit ba350b1 (runs R6
and T5); `runs/runs.rst` gives every run with its commit, and the bench and
mutant figures are from the sign-off runs R6 and T5. The RTL is frozen at
commit 1de8848.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with OCV | 888.9 ps period | partition setup +32.7 ps, hold +7.2 ps | R6 sign-off |
| | | top setup +4.6 ps, hold +14.9 ps | T5 sign-off |
| | | flat, both levels and modes: setup +11.6 ps at SS, hold +5.3 ps at FF | T5 flat timing |
| Sustained rate, worst port and direction | 16.0 cycles per flit | 16.0 | bench, test=workload |
| Nak to first replayed beat, transmitter between flits | 11 cycles | 9 | bench, test=nak |
| Divided clocks in phase after reset | checked edge by edge | holds | bench, test=clocks |
| | | first edge on clk_lnk edge 6 after every release, at every gate and forwarded pin, no glitch | `make phase-report`, T5 netlists with SDF at SS and FF |
| Skew within each domain, all levels | 100 ps | lnk 68.6, fab 38.0, sb 10.9 (SS) | T5 clock report |
| clk_lnk to divided clocks at crossing registers, every instance | 80 ps | worst 45.0 (top, SS), 20.5 (FF) | T5 clock report |
| Insertion delay from the PLL pin, clk_lnk | 595 ps | 581.3 (SS) | T5 clock report |
| Insertion delay, divided clocks | 715 ps | fab 566.3, sb 549.6 (SS) | T5 clock report |
| Port registers about their mean | 5% of the period | clk_lnk 26.5 of 44.4 ps, clk_fab 20.0 of 88.9 ps | T5 clock report |
| Partition utilization | 52% | 51.3% | R6, layout targets |
| Top channels | 12 um | widest 11.95 um (end channels) | T5, layout targets |
| SLVT share | 28% of cells | 0% | R6, T5, layout targets |
| Static IR drop per rail, levels summed | 3% | VDD 0.31 + 1.04 = 1.35%, VSS 0.37 + 0.89 = 1.26% | R6, T5 sign-off |
| Cells | about 204,000 | 8 x 23,317 + 9,053 = 195,589 logic cells | R6, T5 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 and 18, top 28 and 19 | R6, T5 sign-off |
| Coverage, lines and branches | 90% | partition 98.9% and 98.6%, top 99.1% and 98.8% | R6, T5 sign-off |
| Scan chains shifted | every chain | 4 of 4 (partition), 36 of 36 (top) | R6, T5 scan shift |

The figures of the SRAM paths rest on the SRAM's typical-only timing view
and are estimates. Each SRAM is counted at 3.5 mW for IR drop.

Closed:

- The specification, interface specification, design review and integration notes (`doc/`).
- The protocol and retry-pipeline models, run by `make model` (`doc/models.rst`), at the specification's rules; the pipeline run fails on M8 (open, below).
- The full RTL at full size, frozen; `RX_FIFO_FLITS` = 4 (run S2).
- The self-checking bench: eleven runs passing at both levels, mutants above both bars, coverage over 98%.
- Both levels to GDS with whole SIGNOFF PASS runs (R6, T5), recorded.
- The project's own checks, run by `make signoff`: four-state check, scan shift of every chain,
  flat timing across the hierarchy, clock reports with the per-instance crossing-skew report,
  the divided clock start report (`make phase-report`) and the layout targets, all passing on the
  layouts of runs R6 and T5.
- Planted faults in both sign-off configurations (`tests/faults/`): a fabric gate that opens one
  clk_lnk cycle late, swapped bank halves and divided clocks with wrong edges are caught.
- The worst sign-off paths of runs R6 and T5 are named in their run records.
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, a standalone SDC of each mode and corner with every port delay resolved to a number, the
  per-instance crossing-skew report, the divided clock start report, a GDS check (the partitions'
  layouts inside the top, the SRAM left as the empty cell `fakeram_256x128`) and a manifest.
  `make handoff-check` times the partition's hand-off netlist, SPEF and SDC in a plain OpenSTA
  session: setup WNS 25.207 ps against the flow timer's 24.493 ps, no unconstrained endpoint.

Open:

- One whole `make signoff` run from a clean checkout of this commit, and release 1.0. The run of
  commit dc84f85 (the layouts of run T4), run M1, rebuilt both levels, passed sign-off at both and
  every own check but the flat timing (-9.6 ps at SS), which commit ba350b1 then closed (run T5).
- The fault of a replay that keeps its stored Ack is not caught: the bench does not compare a
  replayed flit's Ack field with the current acknowledgement (`signoff/pending`).
- Margins below the plan's aims, though within the specification's limits: top setup +4.6 ps at
  SS against an aim of +20 ps, and clk_lnk's insertion delay 581.3 ps against an aim of 560 ps
  (limit 595). The worst path is the register port hop from port 6 to `llr_regs` in the west
  channel. Two trials did not help: clock pins at mid-height (run C1: 8.8 ps less insertion, but
  more skew and a failed port-register spread) and the register port wires on M6 and M7 (run L1,
  worse at placement). Flat hold at FF is +5.3 ps.
- The flow's stage summaries give the slack of the last path of a sorted list, which is a reset
  recovery check, not the clock's worst path: the partition's final summary gives +108.4 ps for
  clk_lnk at SS where its timer reads +24.5 ps. Sign-off and the hand-off check time it
  themselves, so no figure of this README comes from those summaries.
- `make handoff` has not yet run on this commit into its own folder; its rules and checks ran on
  the layouts of runs R6 and T5 into a test folder.
- The top's LEF abstract obstructs the whole outline on M1 to M9, the PLL keep-out included.
- Verification gaps: the bench's new cases (timer replays behind a first transmission in each
  bank, the replay timer in the error state) catch mutants 23 and 94 of the partition and 97 of
  the top, which survived before; in the CI run of commit 5db873f partition mutants 7, 20, 24
  and 90 and top mutants 27 and 31 survive (31 argued equivalent, not proved), each still without
  a better test; the protocol models now combine a fault with `rst_sb_n` only (not with
  `rst_lnk_n` or `rst_fab_n`); the bench's credit round-trip run
  (`+test=round_trip +partner_delay=25`, FIGURE `credit_round_trip_cycles`) holds the rate with
  the partner 25 cycles slower and fails at 26 (specification section 7.4), but it is not yet one
  of the sign-off runs; mutants 27 and 31 were given to the equivalence tool
  (`tools/eq_mutant.mk`), which ended without an answer on every attempt.
- The retry-pipeline model, now at the specification's rules, finds counterexample M8: a replay
  timer expiry one cycle ahead of a good Nak sends a whole timer replay first, so the Nak's replay
  starts at cycle 24 against 11 (`doc/models.rst`, section 4.4; `signoff/pending`). The frozen RTL
  is unchanged and the case is not yet a bench test. `make model` fails on it.
- The flat timing runs in OpenSTA; `tools/README.rst` gives the reason.

## Sign-off

    make signoff

rebuilds both levels from the checkout to GDS, runs the sign-off command on
the partition and then on the top, builds the hand-off views and runs the
project's own checks (`make xcheck`, `make scan-shift-port`,
`make scan-shift-top`, `make flat-timing`, `make clock-report`,
`make phase-report`, `make layout-targets`). It runs every step and fails at the end if any step
failed. Each own check has a fault target (`make help`) that must fail on a
bad input kept in `tests/cases/`.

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
