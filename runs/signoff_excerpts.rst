Sign-off excerpts
=================

The verdict lines of the release 1.1 run's sign-off runs (a clean clone of commit 02a63ed,
one make signoff on an empty build folder), the summaries of make flat-timing and make
flat-timing-revb, copied from their logs, and the ``--release`` runs of the five
configurations on the same build. Every line equals release 1.0's (commit 430e9f1) and the
first release 1.1 run's (commit c03e6f4), apart from the order in which the runs ended and
the revision B top's first ``--release`` run.

make signoff, in the order the runs ended::

    SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fib_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fib_dispatch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fib_top_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fib_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of the base (build/flat/summary.txt)::

    flat: SS setup_ps 39.3 tns_ps 0.0 hold_ps 24.8 hold_tns_ps 0.0 insertion_max_ps 486.7 skew_ps 32.4 reference_offset_ps -0.2 sram_insertion_max_ps 432.5 ring_insertion_max_ps 163.7 ring_skew_ps 10.3 sram_hold_ps 59.5 unannotated 0 PASS
    flat: TT setup_ps 150.0 tns_ps 0.0 hold_ps 13.2 hold_tns_ps 0.0 insertion_max_ps 377.9 skew_ps 29.8 reference_offset_ps -0.9 sram_insertion_max_ps 332.0 ring_insertion_max_ps 121.5 ring_skew_ps 11.1 sram_hold_ps 27.4 unannotated 0 PASS
    flat: FF setup_ps 212.0 tns_ps 0.0 hold_ps 3.7 hold_tns_ps 0.0 insertion_max_ps 320.5 skew_ps 33.3 reference_offset_ps -3.2 sram_insertion_max_ps 278.3 ring_insertion_max_ps 98.7 ring_skew_ps 11.7 sram_hold_ps 8.6 unannotated 0 PASS

Flat timing of revision B (build/flat_revb/summary.txt)::

    flat: SS setup_ps 38.7 tns_ps 0.0 hold_ps 24.8 hold_tns_ps 0.0 insertion_max_ps 486.6 skew_ps 32.5 reference_offset_ps -0.3 sram_insertion_max_ps 431.9 ring_insertion_max_ps 163.7 ring_skew_ps 10.3 sram_hold_ps 67.1 unannotated 0 PASS
    flat: TT setup_ps 149.4 tns_ps 0.0 hold_ps 13.2 hold_tns_ps 0.0 insertion_max_ps 377.9 skew_ps 30.1 reference_offset_ps -1.1 sram_insertion_max_ps 331.6 ring_insertion_max_ps 121.5 ring_skew_ps 11.1 sram_hold_ps 32.5 unannotated 0 PASS
    flat: FF setup_ps 211.9 tns_ps 0.0 hold_ps 3.7 hold_tns_ps 0.0 insertion_max_ps 320.5 skew_ps 33.6 reference_offset_ps -3.4 sram_insertion_max_ps 277.9 ring_insertion_max_ps 98.7 ring_skew_ps 11.7 sram_hold_ps 12.2 unannotated 0 PASS

signoff run NAME --release (build/signoff_release/NAME). The revision B top's first run
ended so, its mutants step in ERROR because the command could not start its own bench
script::

    ERROR mutants      0 of 1 items passed, 269 s
            error run: the bench did not start: prlimit: failed to execute [...]/build/signoff_release/fib_top_revb/mutants/bench0/test=reset_both.sh: Text file busy
    SIGNOFF FAIL fib_top_revb (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

and the same run again on the same build, and the other four, gave::

    SIGNOFF PASS fib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fib_dispatch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fib_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fib_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fib_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
