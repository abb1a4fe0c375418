Sign-off 5
==========

Whole sign-off runs of the levels as rebuilt in this round: the lane of
lane route 7, the ECO lane of ECO 1, the top of top route 9 on the 54%
outline, and that top with the ECO's lanes. Each ran as
``signoff run signoff/NAME.toml -j N --out build/signoff/NAME``, on the
layouts in the build folder, not from a clean checkout.

=========  =====================================================  ==============
level      verdict                                                 record
=========  =====================================================  ==============
lane       SIGNOFF PASS lane: 29 passed                            lane-route-7
lane_eco   SIGNOFF PASS lane_eco: 29 passed                        eco-1
lttpr      not run: top route 9 has not reached GDS                lttpr-route-9
lttpr_eco  not run: it needs the top's final layout               this record
=========  =====================================================  ==============

The top's latest whole run is therefore sign-off 4 (top route 6 on the
earlier outline), whose four open items stay in ``signoff/pending``, and
rows with the same reasons stand for the ECO top's configuration
(``signoff/lttpr_eco.toml``), which is that database with the ECO lanes'
views and layout. Flat timing 3 ran on the lane before its budget change
and on top route 6; it has not been run on the released lanes.

Power of the top
----------------

Sign-off 3 read 75.9 mW for the top and sign-off 4 read 167.3 mW. The
drop check of sign-off 4 (its ``ir`` scripts name each instance's power)
gives the parts:

=====================================================  ==========
part                                                   power
=====================================================  ==========
four lanes, each at its own run's 22.8 mW              91.2 mW
eight deskew macros, 8.84 mW each                      70.7 mW
the top's own cells                                    5.4 mW
total                                                  167.3 mW
=====================================================  ==========

Sign-off 3 ran before the lane's own run passed, and counted the lanes at
nothing: 5.4 mW and 70.7 mW make its 75.9 mW to within 0.2 mW. From
sign-off 4 on, each lane copy counts with its own run's power, as sign-off
does for a hardened block. Each macro is counted at its Liberty power on
the workload, 5.84 mW, plus the 3 mW that the limits add for each macro
(``macro_mw``), where the specification asks for 3 mW a macro for IR
analysis. The drop check runs at this power, so the deskew column carries
2.9 times the current that the specification states. That is a limit that
misstates the requirement, and it is listed in ``signoff/pending`` where
it decides the drop.
