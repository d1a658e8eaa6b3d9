=================================================
Trial E1: Delay on the Partitions' Scan Inputs
=================================================

Flat timing of the release run V1 misses hold in the shift mode at FF by
4.3 ps at three ends, each a top ``scan_in`` port into the first flop of
chain 0 of a partition, which the sideband gate clocks about 67 ps after
the fabric register that the top's input budget counts from (run record of
V1, section 4). Trial E1 puts one BUFx2 ahead of each of the 32 partition
scan inputs in the top's ECO stage, in a copy of commit addcc68 built like
V1, and routes the stage even when no end misses. The change to
``flow/cecina_llr/eco.tcl`` was:

::

    @@ -57,9 +57,18 @@ puts "eco: $missing ends miss before the repair"
     # The repair runs on the extracted wires of both modes. The fill gives way
     # to the new cells, and only their nets and the ones that they split are
     # routed again.
    -if {$missing > 0} {
    +if {$missing >= 0} {
         remove_fillers
         global_route -start_incremental
    +
    +    # Scan inputs of the partitions: one buffer ahead of each, for the
    +    # shift-mode hold against their sideband trees that only flat timing sees
    +    set scan_buffers 0
    +    foreach pin [get_pins u_port*/scan_in*] {
    +        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name scan_hold
    +        incr scan_buffers
    +    }
    +    puts "eco: $scan_buffers scan input buffers"
         repair_timing -setup -setup_margin $eco_setup_margin
         repair_timing -hold  -hold_margin  $eco_hold_margin
         detailed_placement

The ECO log reads ``eco: 32 scan input buffers`` and ``eco: 0 ends miss
after the repair``. The table below gives the flat timing (``make
flat-timing``) before and after, in ps.

=========  ===============  ===============  ===============  ===============
Run        setup, V1        hold, V1         setup, E1        hold, E1
=========  ===============  ===============  ===============  ===============
func_ss    +7.54            +32.96           +7.54            +32.96
func_ff    +284.79          +7.49            +284.80          +7.49
shift_ss   +184.86          +17.73           +184.86          +32.96
shift_ff   +505.77          -4.27 (3 ends)   +505.77          +7.49
=========  ===============  ===============  ===============  ===============

The worst shift-mode hold is then the same path as the functional one. The
trial's top was not run through sign-off, the other own checks or the
hand-off, so the change is not in release 1.0. It is the proposed fix for
the next release, which needs a sign-off run of the top with ``--record``
and a release run.
