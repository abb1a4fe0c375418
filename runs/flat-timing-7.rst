Flat timing 7, on the top of sign-off 7 (top route 12)
======================================================

``make flat-timing`` ran on sign-off 7's netlists and extraction of both
levels (lane: sign-off 5). The SS run of flat timing 6 had stopped at
``net7876 not found``. Its stitched SPEF had been written while sign-off 7
was still rewriting the top's parasitics folder. Flat timing 7 ran after
that sign-off had ended, and every net was annotated at both corners.

The lines of ``build/logs/flat7.log``::

   ok: SS func annotation: 0 unannotated drivers with loads, 0 partly annotated (of 1088 and 0 reported)
   FAIL: SS func setup: worst slack -33.2 ps, total negative -88.1 ps
   ok: SS func hold: worst slack +2.0 ps, total negative 0.0 ps
   ok: SS shift setup: worst slack +320.9 ps, total negative 0.0 ps
   ok: SS shift hold: worst slack +2.0 ps, total negative 0.0 ps
   ok: FF func setup: worst slack +176.4 ps, total negative 0.0 ps
   FAIL: FF func hold: worst slack -15.6 ps, total negative -36.5 ps
   FAIL: FF shift hold: worst slack -15.6 ps, total negative -36.5 ps
   FAIL: FF func u_lane1 group 4 output hold budget: the top misses it by 53.5 ps at u_lane1/eb_level[5]
   FAIL: FF func u_lane3 group 4 output hold budget: the top misses it by 54.5 ps at u_lane3/eb_level[5]
   FAIL: FF shift u_lane3 group 6 output hold budget: the top misses it by 99.5 ps at u_lane3/eb_level[5]

The FF figures are the same as flat timing 6. The SS func setup miss is
new, since flat timing 6 did not judge SS. The paths behind it were not
read this session. The hold misses have the cause given for DR38: the
top's lane-facing capture registers are clocked later than the lanes.
