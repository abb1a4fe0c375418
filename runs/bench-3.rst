Bench 3: the rate adaptation runs
=================================

The top's rate adaptation was mended in ``rtl/link_control.sv`` (DR52),
and the runs ``frames_slow``, ``drop_runup`` and ``drop_runup_single``
were added to the top-level bench beside ``settle``, ``sparse_fast`` and
``sparse_slow``. The runs are the Verilator bench of ``make bench-rate``
(``scripts/bench_rate.mk``), at a 0.941 ns core clock. "Before" is
``rtl/link_control.sv`` as of commit ``15e5fbc`` in a scratch copy of this
tree with everything else as committed here, "after" the RTL of this
record.

=====================  =========  ==============================  ======================
run                    seeds      before                          after
=====================  =========  ==============================  ======================
settle                 0 to 47    6 fail, 29 cycles               pass, 28 cycles at most
sparse_fast            0 to 59    pass (2 of 240 failed before)   pass, 28 cycles at most
sparse_slow            0 to 59    pass                            pass, 27 cycles at most
frames_slow            1 to 200   5 fail, a lane runs empty       pass
drop_runup             1 to 60    14 fail, 29 cycles              pass, 28 cycles at most
drop_runup_single      1 to 30    21 fail, 29 or 30 cycles        pass
=====================  =========  ==============================  ======================

On the old RTL ``make bench-rate`` ends::

   settle seeds 0 to 47: 42 passed, 6 failed
   frames_slow seeds 1 to 200: 195 passed, 5 failed
   drop_runup seeds 1 to 60: 46 passed, 14 failed
   drop_runup_single seeds 1 to 30: 9 passed, 21 failed
   make: *** [scripts/bench_rate.mk:48: bench-rate] Error 1

On this RTL every one of the 458 runs passes. Wider runs of the same
bench binary, not in the make target, passed ``frames_slow`` seeds 201 to
600, ``drop_runup`` 61 to 260, ``settle`` 48 to 247, and ``sparse_fast``
and ``sparse_slow`` 120 to 359. ``drop_runup_single`` passed 199 of seeds
31 to 230, and seed 44 fails::

   ERROR: cycle 46164: block 6566 latency 29 cycles, received by cycle 46128, taken in cycle 46157, limit 28

It is kept in ``make bench-misses``. In that run a drop leaves the lane
low, the strobe gaps then ask for an insert, and for 16 pulls after the
insert the next drop waits for three readings in a row, which the gaps
hold off until the block has waited a cycle too long.

The rules were chosen on these runs, each on a build of the bench with
one rule changed and everything else as above. Tried and not kept:

=====================================================  ===========================================
rule                                                   result
=====================================================  ===========================================
decision taken afresh at the ALIGN block's arrival     ``frames_slow`` 2 of 200 run empty
three readings in a row (with the command sent again)  ``drop_runup`` 5 of 60, ``drop_runup_single`` 12 of 30 at 29 cycles
one reading                                            ``frames_slow`` 28 of 200, ``sparse_slow`` 40 of 120 run empty
two of three, without the insert rule                  ``frames_slow`` 2 of 200 split over a drop
a saturating count of readings, up at 3                ``drop_runup_single`` 10 of 30 at 29 cycles
the lane's drop reading one cycle later                ``frames_slow`` 66 of 200 run empty
two of three, three in a row for 8 pulls after insert  ``frames_slow`` seed 199 splits over a drop
=====================================================  ===========================================

Sign-off's own bench, coverage and mutants on this RTL
(``signoff run signoff/lttpr.toml --only lock,design,bench,coverage,mutants``)
pass: 16 of 16 bench items, lines 97.4% and branches 97.1%, mutants 28 of
30 and 16 of 20 on control. Among the survivors, ``rtl/link_control.sv``
line 169 (the ``WAIT_START`` term of ``buffer_fault`` stuck at 0) is
caught by no run, since no run lets a lane overflow or run empty in
``WAIT_START`` after its settle cycles. The ECO top's design and bench on
the patched copy pass as well (16 of 16).

The first pull after an alignment now comes up to a slot earlier, so the
``workload`` run measures 26 cycles (27 before), at both levels' bench and
at the ECO's. The figures were recorded with
``signoff run CONFIG --only lock,design,bench --record`` for ``lane``,
``lttpr``, ``lane_eco`` and ``lttpr_eco``.
