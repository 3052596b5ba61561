Sign-off excerpts
=================

The verdict lines of the release 2.1 run's sign-off runs (a clean clone of commit 8895b38,
one make signoff on an empty build folder), the summaries of make flat-timing, make
flat-timing-revb and make flat-timing-f1100, copied from their logs, and the ``--release``
runs of the eight configurations on the same build. Release 1.1's lines equal those of the
release 1.1 and 2.0 runs, apart from the order in which the runs ended.

make signoff, in the order the runs ended::

    SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fib_bank_f1100: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fib_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fib_dispatch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fib_dispatch_f1100: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fib_top_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fib_top_f1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of the base (build/flat/summary.txt)::

    flat: SS setup_ps 39.3 tns_ps 0.0 hold_ps 24.8 hold_tns_ps 0.0 insertion_max_ps 486.7 skew_ps 32.4 reference_offset_ps -0.2 sram_insertion_max_ps 432.5 ring_insertion_max_ps 163.7 ring_skew_ps 10.3 sram_hold_ps 59.5 unannotated 0 PASS
    flat: TT setup_ps 150.0 tns_ps 0.0 hold_ps 13.2 hold_tns_ps 0.0 insertion_max_ps 377.9 skew_ps 29.8 reference_offset_ps -0.9 sram_insertion_max_ps 332.0 ring_insertion_max_ps 121.5 ring_skew_ps 11.1 sram_hold_ps 27.4 unannotated 0 PASS
    flat: FF setup_ps 212.0 tns_ps 0.0 hold_ps 3.7 hold_tns_ps 0.0 insertion_max_ps 320.5 skew_ps 33.3 reference_offset_ps -3.2 sram_insertion_max_ps 278.3 ring_insertion_max_ps 98.7 ring_skew_ps 11.7 sram_hold_ps 8.6 unannotated 0 PASS

Flat timing of revision B (build/flat_revb/summary.txt)::

    flat: SS setup_ps 38.7 tns_ps 0.0 hold_ps 24.8 hold_tns_ps 0.0 insertion_max_ps 486.6 skew_ps 32.5 reference_offset_ps -0.3 sram_insertion_max_ps 431.9 ring_insertion_max_ps 163.7 ring_skew_ps 10.3 sram_hold_ps 67.1 unannotated 0 PASS
    flat: TT setup_ps 149.4 tns_ps 0.0 hold_ps 13.2 hold_tns_ps 0.0 insertion_max_ps 377.9 skew_ps 30.1 reference_offset_ps -1.1 sram_insertion_max_ps 331.6 ring_insertion_max_ps 121.5 ring_skew_ps 11.1 sram_hold_ps 32.5 unannotated 0 PASS
    flat: FF setup_ps 211.9 tns_ps 0.0 hold_ps 3.7 hold_tns_ps 0.0 insertion_max_ps 320.5 skew_ps 33.6 reference_offset_ps -3.4 sram_insertion_max_ps 277.9 ring_insertion_max_ps 98.7 ring_skew_ps 11.7 sram_hold_ps 12.2 unannotated 0 PASS

Flat timing of the 1.1 GHz grade (build/flat_f1100/summary.txt)::

    flat: SS setup_ps 23.2 tns_ps 0.0 hold_ps 22.2 hold_tns_ps 0.0 insertion_max_ps 481.4 skew_ps 32.2 reference_offset_ps -1.2 sram_insertion_max_ps 426.7 ring_insertion_max_ps 171.3 ring_skew_ps 12.2 sram_hold_ps 67.1 unannotated 0 PASS
    flat: TT setup_ps 106.4 tns_ps 0.0 hold_ps 13.2 hold_tns_ps 0.0 insertion_max_ps 372.0 skew_ps 28.2 reference_offset_ps -0.5 sram_insertion_max_ps 328.2 ring_insertion_max_ps 123.8 ring_skew_ps 9.5 sram_hold_ps 32.5 unannotated 0 PASS
    flat: FF setup_ps 143.6 tns_ps 0.0 hold_ps 3.7 hold_tns_ps 0.0 insertion_max_ps 315.7 skew_ps 31.6 reference_offset_ps -1.9 sram_insertion_max_ps 274.8 ring_insertion_max_ps 99.1 ring_skew_ps 9.3 sram_hold_ps 12.2 unannotated 0 PASS

signoff run NAME --release (build/signoff_release/NAME), in the order the runs ended::

    SIGNOFF PASS fib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fib_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fib_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fib_bank_f1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fib_dispatch_f1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fib_top_f1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fib_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fib_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.0's flat timing of the grade (commit 60daf53), which failed, for comparison::

    flat: SS setup_ps -86.7 tns_ps -155.3 hold_ps 3.1 hold_tns_ps 0.0 insertion_max_ps 489.7 skew_ps 31.6 reference_offset_ps -3.0 sram_insertion_max_ps 435.0 ring_insertion_max_ps 165.3 ring_skew_ps 7.8 sram_hold_ps 67.1 unannotated 1 FAIL
    flat: TT setup_ps 11.2 tns_ps 0.0 hold_ps 5.1 hold_tns_ps 0.0 insertion_max_ps 379.7 skew_ps 29.3 reference_offset_ps -0.3 sram_insertion_max_ps 336.3 ring_insertion_max_ps 121.5 ring_skew_ps 8.7 sram_hold_ps 32.5 unannotated 1 PASS
    flat: FF setup_ps 71.8 tns_ps 0.0 hold_ps -0.9 hold_tns_ps -0.9 insertion_max_ps 323.3 skew_ps 33.8 reference_offset_ps -0.2 sram_insertion_max_ps 282.6 ring_insertion_max_ps 98.1 ring_skew_ps 9.7 sram_hold_ps 12.2 unannotated 1 FAIL
