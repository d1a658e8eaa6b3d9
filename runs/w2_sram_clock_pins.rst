.. ============================================================================
.. w2_sram_clock_pins.rst : SRAM clock pins in the clk_lnk domain figures
.. ============================================================================

======================================
Runs W2 and W3: SRAM Clock Pins in clk_lnk
======================================

The clock report counted flip-flops only. The sixteen SRAM clock pins are
sinks of the clk_lnk tree too, and the report now adds them to the
insertion delay and domain skew of clk_lnk, with a line of their own,
against the same limits of 595 ps and 100 ps. It fails if a pin is missing
or breaks a limit (planted faults ``late_sram_clock`` and
``stray_sram_clock`` of ``make clock-report-fault``).

1. Finding
==========

With the SRAM pins counted, the layouts of release 1.0 (V1) and of W1 fail
the skew limit at SS. The SRAM pins arrive early, not late.

=====  ======  =========================  ==========  =========
Run    Corner  SRAM pins min, mean, max   Registers   lnk skew
=====  ======  =========================  ==========  =========
V1     SS      431.9, 474.5, 513.3        499.5-564.7 **132.8**
V1     FF      241.4, 264.7, 282.5                    85.1
W1     SS      (same layout of the top)               **136.8**
=====  ======  =========================  ==========  =========

The tree stage hangs each SRAM clock pin on the net of its bank's tree
whose arrival at FF is nearest to 45 ps before the bank's registers. The
lead gave hold at the SRAM inputs and read time to the SRAM, but a tap
chosen at FF leads by about 1.75 times as much at SS, and the taps fell
31 to 56 ps early at FF. The earliest SRAM then stood 133 ps before the
latest register at SS. The hold report of the top, which compares the
SRAM's late arrival with the register's early one, had shown the SRAM
about 30 ps after the register, which hid the lead.

2. Trial W2: a lead of 10 ps
============================

With a lead of 10 ps the taps moved down to leaf nets of the bank trees.
The skew at SS fell to 72.3 ps, but the top's sign-off clock check failed:
the clock slew at TT reached 85.0 ps at ``u_bank_ctrl2.write_data[13]``
(78 of 2,663 clock pins over 60 ps), because each SRAM's 25 fF clock pin
loaded a leaf net as much as the leaf's registers. Its slack check passed
(setup +31.5 ps, hold +12.6 ps).

3. Fix, run W3
==============

Each SRAM clock pin now has a BUFx8 of its own, placed 2 um outside the
macro beside the pin, and the tap is chosen for the lead with the
buffer's 15 ps at FF counted. The lead is 10 ps. The figures of W3 are
below (flat clock report, ps).

==================  ======  ======  ======
Figure              Limit   SS      FF
==================  ======  ======  ======
lnk insertion       595     552.3   324.3
lnk skew            100     53.9    60.2
SRAM pins           16      16      16
SRAM min to max             512.7   277.8
                            552.3   302.1
clk_lnk port spread 44.4    15.3    30.8
==================  ======  ======  ======

The latest clk_lnk sink at SS is now an SRAM (552.3 ps), 7.7 ps under the
plan's aim of 560 ps, which the registers had missed in V1 (564.7 ps).
The top's sign-off slack and electrical checks pass. Hold into the SRAMs
is now mostly bought by repair: the top's hold buffers rose from 18,285
(V1) to 21,807 and its cell area from 7,283.6 to 7,799.5 um2 (25.1% of
the rows), with the outline unchanged.
