Lane route 12: the lane rebuilt on the RTL of DR52
==================================================

The lane was built again from an empty build folder at commit
``7dbb796``, whose lane RTL and flow are those of lane route 11 (DR52
changed ``rtl/link_control.sv`` in the top alone). Stage times: synthesis
34 s, floorplan 37 s, placement 143 s, tree 137 s, global route 168 s,
detailed route with its repair stage 1,489 s, finishing 87 s, abstract
68 s. The run repeats lane route 11: 371 markers after the repair stage's
first router iteration and none after its last, the same 16,354 locked
cells and the same 7 added cells on 18 nets.

Sign-off on commit ``6ff81a9``
(``signoff run signoff/lane.toml -j 4 --out build/signoff/lane``)::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals lane route 11's (setup +8.8 ps at SS, hold +7.5 ps at
FF, 13.002 mW, 13,051 cells at synthesis, 95,240 um of wire) except the
bench's latency, which the top's new first pull brings from 27 to 26
cycles. The run before it, on commit ``ffe08f1``, failed only its record
check on that figure (``fail bench_latency_cycles: 26, recorded as 27``),
and the bench figures were then recorded again (``runs/bench-3.rst``).
