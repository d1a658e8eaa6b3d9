==================
Cecina-LLR Runs
==================

1. Table of Runs
================

Every run that decided something is listed below with the commit that it
ran on. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, in ps. A dash means that the stage had not been reached or
the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS clk_lnk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - llr_port
     - d605e00
     - synthesis, RX_FIFO_FLITS = 5
     - +7 (estimate)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 5,702
     - `first synthesis <s1_first_synthesis.rst>`__
   * - S2
     - llr_port
     - d605e00
     - synthesis at 4, 6 and 7 entries
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 4,967 at 4
     - `first synthesis <s1_first_synthesis.rst>`__
   * - P1
     - llr_port
     - 25e8ec5
     - global and detailed placement, RX_FIFO_FLITS = 5
     - +38.6
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 7,085
     - `placement <p1_partition_placement.rst>`__
   * - P2
     - llr_port
     - 8005f75
     - global and detailed placement, RX_FIFO_FLITS = 4
     - +28.5
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 6,281
     - `placement <p1_partition_placement.rst>`__
   * - F1
     - cecina_llr
     - 8005f75
     - floorplan
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `placement <p1_partition_placement.rst>`__
   * - R1
     - llr_port
     - 8005f75 RTL, e77bb36 flow
     - GDS, views, whole sign-off
     - +89.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 router, LVS and DRC failed on the first merge
     - 7,422
     - `back end <r1_partition_back_end.rst>`__
   * - R2
     - llr_port
     - a9175ad RTL, 16e6ec8 flow without the SE buffers
     - GDS, views, whole sign-off
     - +93.8 (sign-off)
     - 0
     - +4.8 (sign-off, shift FF)
     - 0
     - 0
     - 6,472
     - `back end <r1_partition_back_end.rst>`__
   * - T1
     - cecina_llr
     - 23fed4a flow, R2 partition
     - GDS, whole sign-off
     - -37.6 (reset bounds)
     - ``-``
     - -79 at partition inputs (FF)
     - 0
     - 1,346 (M6.W.2, V7.M7.EN.1)
     - 6,831 (own cells)
     - `top <t1_top_first_pass.rst>`__
   * - R3
     - llr_port
     - 18a5dba
     - GDS, views, whole sign-off, SIGNOFF PASS
     - +72.3 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 6,492
     - `back end <r1_partition_back_end.rst>`__
   * - R4
     - llr_port
     - b7e1d69, 0c34a79
     - GDS, whole sign-off stopped after electrical
     - +118.5 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - ``-``
     - 6,523
     - `utilization <r4_partition_utilization.rst>`__
   * - R5
     - llr_port
     - bf8f9b1
     - GDS, views, whole sign-off, SIGNOFF PASS
     - +55.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 6,447
     - `utilization <r4_partition_utilization.rst>`__
   * - T2
     - cecina_llr
     - 9e2dafb, R5 partition
     - GDS, ECO, whole sign-off, IR failed
     - +34.3 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - 7,072 (own cells)
     - `top <t2_top_budgets.rst>`__
   * - R6
     - llr_port
     - 204e268
     - GDS, views, whole sign-off, SIGNOFF PASS
     - +32.7 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 6,449
     - `utilization <r4_partition_utilization.rst>`__
   * - T3
     - cecina_llr
     - 204e268, R6 partition
     - GDS, ECO, sign-off stopped after IR
     - +8.8 (flow)
     - 0
     - +13.8 (flow)
     - 0
     - ``-``
     - 7,439 (own cells)
     - `top <t2_top_budgets.rst>`__
   * - T4
     - cecina_llr
     - 6f1a77a, R6 partition
     - GDS, ECO, views, whole sign-off, SIGNOFF PASS
     - +17.3 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     - 6,651 (own cells, sign-off)
     - `top <t2_top_budgets.rst>`__
   * - T5
     - cecina_llr
     - ba350b1, R6 partition
     - GDS, ECO, views, whole sign-off, SIGNOFF PASS, flat timing passes
     - +4.6 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 0
     - 0
     - 6,205 (own cells, sign-off)
     - `top <t2_top_budgets.rst>`__
   * - M1
     - both
     - dc84f85 (the layouts of R6 and T4)
     - ``make signoff`` from a clean checkout, 86 minutes
     - +17.3 (top sign-off)
     - 0
     - +14.0 (top sign-off)
     - 0
     - 0
     - as R6 and T4
     - `top <t2_top_budgets.rst>`__
   * - C1
     - both
     - copy of c17a652, clock pins at mid-height (not kept)
     - GDS and views of both levels, clock report (fails port spread)
     - +4.8 (top, flow)
     - 0
     - +13.8 (top, flow, FF)
     - 0
     - ``-``
     - 6,527 (partition, flow)
     - `clock pins <c1_clock_pin_trial.rst>`__
   * - L1
     - cecina_llr
     - copy of c17a652, register port nets on M6 and M7 (not kept)
     - placement, stopped
     - -115.7 (placement)
     - -1,379.8
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `clock pins <c1_clock_pin_trial.rst>`__
   * - R7
     - llr_port
     - addcc68, read hold (M8)
     - GDS, views, whole sign-off with --record, SIGNOFF PASS
     - +69.1 (sign-off)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 6,504.9
     - `release <v1_release.rst>`__
   * - T6
     - cecina_llr
     - addcc68, R7 partition
     - GDS, ECO, views, whole sign-off with --record, SIGNOFF PASS
     - +20.7 (sign-off)
     - 0
     - +13.1 (sign-off, FF)
     - 0
     - 0
     - 6,484.0 (own cells)
     - `release <v1_release.rst>`__
   * - E1
     - cecina_llr
     - copy of addcc68, a buffer ahead of each partition scan input (not in the release)
     - ECO, GDS, views, flat timing (passes)
     - +20.7 (V1, unchanged)
     - 0
     - +7.5 (flat, shift, FF)
     - 0
     - ``-``
     - ``-``
     - `scan input trial <e1_scan_hold_trial.rst>`__
   * - V1
     - both
     - cf4a8d8 (release 1.0)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - +20.7 (top sign-off)
     - 0
     - +6.3 (partition sign-off, FF)
     - 0
     - 0
     - as R7 and T6
     - `release <v1_release.rst>`__
   * - W1
     - both
     - working copy, committed as 2d5488d to a1bd10f (scan budget, constraint order, hand-off check)
     - GDS and views of both levels, flat timing, hand-off check, partition sign-off slack
     - +69.2 (partition sign-off)
     - 0
     - +5.3 (flat, shift, FF)
     - 0
     - ``-``
     - 6,595.8 (partition, flow)
     - `scan budget and hand-off <w1_scan_budget_and_handoff.rst>`__
   * - W2
     - cecina_llr
     - copy of W1, SRAM lead 10 ps without own buffers (not kept)
     - GDS, clock report, top sign-off slack and clocks (clock slew fails)
     - +31.5 (top sign-off)
     - 0
     - +12.6 (top sign-off, FF)
     - ``-``
     - ``-``
     - 7,724.1 (top, flow)
     - `SRAM clock pins <w2_sram_clock_pins.rst>`__
   * - W3
     - cecina_llr
     - working copy, committed as d51deeb (SRAM lead 10 ps, own buffers)
     - GDS, views, clock report, flat timing, top sign-off slack, clocks and electrical
     - +29.9 (top sign-off)
     - 0
     - +12.3 (top sign-off, FF)
     - ``-``
     - 6 markers (flow)
     - 7,799.5 (top, flow)
     - `SRAM clock pins <w2_sram_clock_pins.rst>`__
   * - M2
     - both
     - bfeba67 (miter proofs of the surviving mutants)
     - six proofs undecided, the fault case refuted
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `mutant proofs <m2_mutant_proofs.rst>`__
   * - M3
     - both
     - 609ef12 (miter proofs of the present survivors)
     - four survivors proved, 25 from the first lnk reset only, the fault case refuted
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `mutant proofs <m2_mutant_proofs.rst>`__
   * - R8
     - llr_port
     - clean clone of bfeba67 (scan budget, constraint order)
     - GDS, views, whole sign-off with --record, SIGNOFF PASS, 32 minutes with the build
     - +69.2 (sign-off)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0
     - 6,519.2
     - `release 1.1 <v2_release.rst>`__
   * - T7
     - cecina_llr
     - the clone of R8 brought to e4cc321 (top constraint order), R8 partition
     - GDS, ECO, views, whole sign-off with --record, SIGNOFF PASS, 43 minutes with the top's rebuild
     - +32.4 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 7,107.1 (own cells)
     - `release 1.1 <v2_release.rst>`__
   * - V2
     - both
     - 570ca99 (release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, every step passed
     - +32.4 (top sign-off)
     - 0
     - +4.3 (partition sign-off, FF)
     - 0
     - 0
     - as R8 and T7
     - `release 1.1 <v2_release.rst>`__
   * - B1
     - cecina_llr_eco
     - working copy after 6ea8522 (trials)
     - ECO, copy of the resynthesized cones; GDS
     - -80.8 (flow, clk_fab), then -1.9
     - -287.7
     - ``-``
     - 0
     - 6 markers, as released
     - 7,922.7 (flow)
     - `revision B <b1_revb_eco.rst>`__
   * - B2
     - cecina_llr_eco
     - working copy before b01f4f2
     - ECO with the written change, GDS, whole sign-off without record: 28 checks pass, slack, electrical fail
     - +19.5 (sign-off)
     - 0
     - -27.7 (sign-off, shift FF)
     - 0
     - 0
     - 7,125.7 (own cells)
     - `revision B <b1_revb_eco.rst>`__
   * - B3
     - cecina_llr_eco
     - working copy
     - B2 with twice the spacing for new nets, trial to final
     - +3.0 (flow)
     - 0
     - ``-``
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B4
     - cecina_llr_eco
     - working copy
     - B2 with the enable buffer on the anchor's net, trial to final
     - +9.0 (flow)
     - 0
     - ``-``
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B5
     - cecina_llr_eco
     - working copy
     - B4 with own buffers for the reset and data taps
     - +2.9 (flow)
     - 0
     - ``-``
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B6
     - cecina_llr_eco
     - working copy
     - B5 with hold repaired in both modes to 20 ps; sign-off slack and electrical
     - +19.0 (sign-off)
     - 0
     - -7.7 (sign-off, shift FF)
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B7
     - cecina_llr_eco
     - 08ace69
     - B6 with the VERSION gate ahead of the hold buffers, hold to 30 ps; whole sign-off stopped after lvs
     - +13.2 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B8
     - cecina_llr_eco
     - working copy
     - B6 structure, hold to 30 ps, no clone of a net that keeps no released load
     - +18.9 (sign-off)
     - 0
     - -0.2 (sign-off, shift FF)
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B9
     - cecina_llr_eco
     - working copy
     - B8 with hold to 40 ps, trial; sign-off slack and electrical
     - +18.8 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 6 markers
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B10
     - cecina_llr_eco
     - 006d77a
     - ECO, GDS, views, whole sign-off without --record: 31 checks pass, record fails; own checks pass but the slack comparison
     - +12.9 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 7,127.9 (own cells)
     - `revision B <b1_revb_eco.rst>`__
   * - B11
     - cecina_llr_eco
     - 59b4af4
     - record run from a clean clone, after the partition's sign-off run: SIGNOFF PASS, figures written to runs/signoff.csv
     - +12.9 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 7,127.9 (own cells)
     - `revision B <b1_revb_eco.rst>`__
   * - V3
     - all, both revisions
     - 9680b2c
     - release run of release 1.2: SIGNOFF PASS at all three configurations under the release bars; own checks pass but the slack comparison
     - +12.9 (revision B sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 7,127.9 (own cells)
     - `release 1.2 <v3_release.rst>`__
   * - B12
     - cecina_llr_eco
     - 770c4fa
     - trial, scratch copy of the ECO script: new cells at the centroid of their pins; slack comparison 29 over 2 ps at SS (worst 3.9), no sign-off run
     - +2.6 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B13
     - cecina_llr_eco
     - 770c4fa
     - trial as B12, with the leaf and enable buffers beside their drivers; slack comparison 64 over 2 ps at SS (worst 4.8), no sign-off run
     - +4.1 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B14
     - cecina_llr_eco
     - 770c4fa
     - trial as B12, with the ECO's nets kept to M6 and M7; slack comparison 57 over 2 ps at SS (worst 10.5), no sign-off run
     - -7.0 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B15
     - cecina_llr_eco
     - 770c4fa
     - trial as B12, with the ECO's nets kept to M5 to M7; slack comparison 75 over 2 ps at SS (worst 7.9), no sign-off run
     - -1.8 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B16
     - cecina_llr_eco
     - 770c4fa
     - trial as B12, with twice the spacing on every new net; slack comparison 336 over 2 ps at SS (worst 27.7), the router moving 1,034 untouched nets, no sign-off run
     - -0.5 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B17
     - cecina_llr_eco
     - 770c4fa
     - trial as B16, the spacing on the 73 new nets that span 8 um or more; 226 over 2 ps at SS (worst 14.5), no sign-off run
     - -2.1 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B18
     - cecina_llr_eco
     - 770c4fa
     - trial as B12, with 1,928 released nets near the change held as fixed wiring while it routed; 41 over 2 ps at SS (worst 5.9), no sign-off run
     - -0.6 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B19
     - cecina_llr_eco
     - 770c4fa
     - trial as B18, with B17's spacing; 4,570 over 2 ps at SS (worst 26.3), no sign-off run
     - -0.3 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B20
     - cecina_llr_eco
     - 770c4fa
     - trial as B12, every new cell held to the rows above the register block; 8 over 2 ps at SS (worst 4.7), no sign-off run
     - -9.1 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B21
     - cecina_llr_eco
     - 770c4fa
     - trial as B20, the 11 gates that drive released cells at their centroid (in the stage since commit 2ae66fb); 6 over 2 ps at SS (worst 2.9), none at FF, no sign-off run
     - +11.2 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B22
     - cecina_llr_eco
     - 770c4fa
     - trial as B21, a BUFx4 leaf buffer and both taps kept from sizing; 5 over 2 ps at SS (worst 3.9), no sign-off run
     - +12.3 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B23
     - cecina_llr_eco
     - 770c4fa
     - trial as B22, the leaf buffer below leaf 0; the port budgets shift, 4,156 over 2 ps at SS, no sign-off run
     - +10.8 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B24
     - cecina_llr_eco
     - 293bc44
     - trial as B21, the new leaf fed by a BUFx2 beside the driver of clknet_3_0_0; 9 over 2 ps at SS (worst 4.0), no sign-off run
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B25
     - cecina_llr_eco
     - 293bc44
     - trial as B21, the new leaf fed by a BUFx2 beside the driver of clknet_4_0__f; 7 over 2 ps at SS (worst 2.6), none at FF, no sign-off run
     - +11.7 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B26
     - cecina_llr_eco
     - 293bc44
     - trial as B25, the link-down gates at their released inputs; 8 over 2 ps at SS (worst 5.0), 2 at FF, no sign-off run
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B27
     - cecina_llr_eco
     - 293bc44
     - trial as B25, the rows above the block moved to y = 140 to 163 um; 6 over 2 ps at SS (worst 5.4), 2 at FF, no sign-off run
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B28
     - cecina_llr_eco
     - 293bc44
     - trial as B27, clear of the clock trunks; 10 over 2 ps at SS (worst 3.3), none at FF, no sign-off run
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B29
     - cecina_llr_eco
     - 2ae66fb
     - B25 in the ECO stage, as make runs it; slack comparison 6 over 2 ps at func SS (worst 2.65), 7 at shift SS, none at FF
     - +12.3 (top alone)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B30
     - cecina_llr_eco
     - 2ae66fb
     - record run from a clean clone, after the partition's sign-off run: SIGNOFF PASS, figures written to runs/signoff.csv; layout equal to B29's
     - +12.4 (sign-off)
     - 0
     - +1.3 (sign-off, FF, shift)
     - 0
     - 0
     - 7,128.5 (own cells)
     - `revision B <b1_revb_eco.rst>`__
   * - B31
     - cecina_llr_eco
     - 410ea27
     - trial as B29, the link-down gates of ports 5 to 7 at their released inputs; 6 over 2 ps at SS (worst 5.7), 1 at FF, no sign-off run
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B32
     - cecina_llr_eco
     - 8172c86
     - timing trial on B29's parasitics, six released cells of victim paths at the low threshold; 8 over 2 ps at SS (worst 4.8, hold at SS), none at FF; no layout
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - B33
     - cecina_llr_eco
     - 8172c86
     - trial as B29, twice the spacing on ten new and tapped nets beside the victims; 7 over 2 ps at SS (worst 6.6), 1 at FF, no sign-off run
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `revision B <b1_revb_eco.rst>`__
   * - V4
     - all, both revisions
     - 410ea27
     - release run of release 1.2 with revision B's layout of B30: SIGNOFF PASS at all three configurations under the release bars; own checks pass but the slack comparison (6 over 2 ps at SS, none at FF) and the top's hand-off check of both revisions
     - +12.4 (revision B sign-off)
     - 0
     - +1.3 (sign-off, FF, shift)
     - 0
     - 0
     - 7,128.5 (own cells)
     - `release 1.2 <v4_release.rst>`__
   * - H1
     - both levels, both revisions
     - 974e8b2
     - hand-off timing check of both tops on V3's build folder: partition passes, top WNS 13.16 ps (A) and 2.45 ps (B) from the router's timer; faults caught
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `top hand-off check <h1_top_handoff_check.rst>`__
   * - H2
     - cecina_llr, both revisions
     - 8172c86
     - the check's flow figure with the slow corner alone in the router's session, on V4's databases: 20.018 ps (A) and 6.156 ps (B), as with two corners
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `top hand-off check <h1_top_handoff_check.rst>`__
   * - N1
     - both levels
     - 7602ab9 (revision B in the RTL)
     - GDS, views, whole ``make signoff``: partition SIGNOFF PASS; top fails its record item only (cell area); hand-off check passes at both levels
     - +69.2 (partition), +30.7 (top, sign-off)
     - 0
     - +4.3 (partition), +12.2 (top, sign-off, FF)
     - 0
     - 0
     - 6,843.9 (top's own cells)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N2
     - both levels
     - cb06fea (five repairs, first seq_lost rule)
     - GDS, views, sign-off with --record, stopped in the top's run: partition fails clock slew at TT (74.97 ps, 21 pins); top fails setup at SS (−10.9 ps)
     - +0.7 (partition, router), −10.9 (top, sign-off)
     - ``-``
     - ``-``
     - 0
     - 0
     - 6,584.7 (partition)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N3
     - llr_port
     - N2's placement, sink clusters of at most 30 um
     - tree, routing, views; sign-off clocks, slack and electrical pass; TT clock slew 48.2 ps
     - +5.1 (router)
     - 0
     - ``-``
     - 0
     - 0
     - 6,620.3
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N4
     - llr_port
     - N2's placement, tree aimed at 50 ps
     - tree, routing, views; TT clock slew 56.4 ps; not used
     - −22.9 (router)
     - −50.7
     - ``-``
     - 0
     - 0
     - 6,584.2
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N5
     - llr_port
     - 773c2f2 (registered sideband check, 30 um clusters)
     - synthesis to views; TT clock slew 46.5 ps
     - +58.1 (router)
     - 0
     - ``-``
     - 0
     - 0
     - 6,605.4
     - `release 1.3 <n1_release_1_3.rst>`__
   * - R9
     - llr_port
     - clean clone of f0e5e68 (release 1.3)
     - GDS, views, whole sign-off with --record, SIGNOFF PASS; layout targets fail on utilization (52.25%)
     - +57.1 (sign-off)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 6,571.8
     - `release 1.3 <n1_release_1_3.rst>`__
   * - T8
     - cecina_llr
     - the clone of R9
     - GDS, ECO stage, views, whole sign-off with --record, SIGNOFF FAIL on setup at SS (24 status-sample paths)
     - −66.5 (sign-off)
     - −325.6
     - +8.5 (sign-off, FF)
     - 0
     - 0
     - 7,374.8 (own cells)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N6
     - llr_port
     - 39e2956, with sink clusters of 40 um, from R9's placement
     - tree, routing, views; TT clock slew 48.5 ps in the flow's report; not used
     - +67.8 (router)
     - 0
     - ``-``
     - 0
     - 0
     - 6,651.2 (with taps)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - R10
     - llr_port
     - clean clone of 39e2956; its sign-off ran again in the runs of T10 and T11 with the same figures
     - GDS, views, whole sign-off with --record, SIGNOFF PASS; layout targets fail on utilization (52.09%)
     - +65.3 (sign-off)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0
     - 6,551.6
     - `release 1.3 <n1_release_1_3.rst>`__
   * - T9
     - cecina_llr
     - the clone of R10
     - GDS, ECO stage, sign-off up to its slack item, which failed on setup (one configuration output) and on shift hold (40 AHB input paths); stopped
     - −27.2 (sign-off)
     - −27.2
     - −34.8 (sign-off, FF, shift)
     - 0
     - 0
     - ``-``
     - `release 1.3 <n1_release_1_3.rst>`__
   * - T10
     - cecina_llr
     - the clone of R10 at 8f572d9
     - ECO stage again, sign-off up to its slack item, which failed by 0.7 ps at one end; stopped
     - −0.7 (sign-off)
     - −0.7
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - ``-``
     - `release 1.3 <n1_release_1_3.rst>`__
   * - T11
     - cecina_llr
     - the clone of R10 at a39930b, sign-off at bac636e
     - ECO stage again, GDS, views, whole sign-off with --record, SIGNOFF PASS
     - +8.5 (sign-off)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 7,289.9 (own cells)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N7
     - both
     - clean clone of 5e2798c
     - partition to views, 52.29% of the core (flow's report); top to its ECO stage, 5 ends failing after it; stopped
     - −25.1 (router, top)
     - −72.4
     - ``-``
     - 0
     - ``-``
     - 6,714.9 (partition, with taps)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N8
     - llr_port
     - 5e2798c with R10's outline, from R10's synthesis
     - routing, 52.15% of the core (flow's report)
     - ``-``
     - 0
     - ``-``
     - 0
     - ``-``
     - 6,636.0 (with taps)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N9
     - llr_port
     - N8 with estimates from the extraction rules in the tree and routing stages
     - routing, 51.99% of the core (flow's report)
     - +55.5 (router)
     - 0
     - +9.8 (router, FF)
     - 0
     - ``-``
     - 6,615.8 (with taps)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N10
     - llr_port
     - 5e2798c with estimates from the extraction rules in the tree and routing stages
     - routing, 51.79% of the core (flow's report)
     - +50.5 (router)
     - 0
     - +5.9 (router, FF)
     - 0
     - ``-``
     - 6,650.9 (with taps)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N11
     - both
     - fda0f74 (the partition of R11); top flow of T11
     - partition to views; top to GDS and views; flat setup −0.16 ps at SS (phy_rx_data[53] to u_port0)
     - −0.16 (flat)
     - −0.16
     - +7.26 (flat, FF)
     - 0
     - ``-``
     - 6,652.8 (partition, with taps)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N12
     - cecina_llr
     - N11 with ICGx4 LVT port gates
     - GDS, views, flat timing and clock report; clk_lnk port spread 46.2 ps at FF over 44.4 ps
     - +17.32 (flat)
     - 0
     - +7.26 (flat, FF)
     - 0
     - ``-``
     - 7,446.7 (flow's report)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N13
     - cecina_llr
     - N12 with every gate ICGx4 LVT and LVT register trees
     - GDS, views, flat timing and clock report, all passing
     - +3.84 (flat)
     - 0
     - +7.26 (flat, FF)
     - 0
     - ``-``
     - 7,641.0 (flow's report)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - N14
     - cecina_llr
     - N13 with estimates from the extraction rules (commit a3de3a9's flow)
     - GDS, views, flat timing and clock report, all passing; the layout of T12
     - +31.52 (flat)
     - 0
     - +7.26 (flat, FF)
     - 0
     - ``-``
     - 6,864.5 (flow's report)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - R11
     - llr_port
     - clean clone of fda0f74 (the layouts are the same at bbab56b)
     - GDS, views, whole sign-off with --record, SIGNOFF PASS; layout targets pass (51.81%)
     - +62.0 (sign-off)
     - 0
     - +3.4 (sign-off, FF, shift)
     - 0
     - 0
     - 6,576.5
     - `release 1.3 <n1_release_1_3.rst>`__
   * - T12
     - cecina_llr
     - the clone of R11 at a3de3a9 (the layouts are the same at bbab56b)
     - GDS, views, whole sign-off with --record, SIGNOFF PASS; own checks pass but the hand-off timing check (12.99 ps between the timers on a clk_fab input path)
     - +42.5 (sign-off)
     - 0
     - +14.3 (sign-off, FF)
     - 0
     - 0
     - 6,067.3 (own cells)
     - `release 1.3 <n1_release_1_3.rst>`__
   * - R12
     - llr_port
     - clean clone of 0066165, one ``make signoff`` run with T13
     - GDS, views, whole sign-off with --record, SIGNOFF PASS; the layout of R11 byte for byte
     - +62.0 (sign-off)
     - 0
     - +3.4 (sign-off, FF, shift)
     - 0
     - 0
     - 6,576.5
     - `release 1.3 <n1_release_1_3.rst>`__
   * - T13
     - cecina_llr
     - the run of R12
     - GDS, views, whole sign-off with --record, SIGNOFF PASS; every own check passes, the hand-off check with the timers 0.08 ps apart; make signoff OPEN (credit round trip)
     - +55.0 (sign-off)
     - 0
     - +6.8 (sign-off, FF, shift)
     - 0
     - 0
     - 6,069.7 (own cells)
     - `release 1.3 <n1_release_1_3.rst>`__
