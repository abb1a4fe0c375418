Flat timing 4
=============

``make flat-timing FLAT_LANE_OUT=build/signoff/lane_eco CHECK_THREADS=4``
timed the released lane (ECO 1, with the port budgets of lane route 7)
four times inside the top of top route 6, the earlier outline, whose own
sign-off run is the latest of the top. It is the only top that has
reached GDS, so this run checks the present lane budgets against a top
that was built for the earlier ones. Every net was annotated in all four
sessions (0 unannotated drivers with loads, 0 partly annotated).

=============  ===========  ==========
session        setup        hold
=============  ===========  ==========
SS, func       +3.0 ps      +7.4 ps
SS, shift      +416.5 ps    +7.4 ps
FF, func       +191.1 ps    +5.4 ps
FF, shift      +622.7 ps    +5.4 ps
=============  ===========  ==========

The budget table passes every input group and the transmit words, whose
new 260 ps of top wiring now leaves the top +8.5 ps of margin at lane 0
(flat timing 3 read -120.1 ps against the old 130 ps). It fails the
channel outputs' hold, the 45 ps that the lanes now keep past their mean
clock arrival, at every lane and in both modes:

=======  ===================  ===================  =====================
lane     top's margin, SS     top's margin, FF     port
=======  ===================  ===================  =====================
u_lane0  -12.7 ps             -12.3 ps             ``eb_drop_request``
u_lane1  -26.7 ps             -14.7 ps             ``eb_block[50]``,
                                                   ``eb_level[0]``
u_lane2  -5.1 ps              -5.6 ps              ``eb_drop_request``
u_lane3  -35.1 ps             -16.7 ps             ``eb_block[8]``,
                                                   ``eb_valid``
=======  ===================  ===================  =====================

The paths themselves meet hold (+5.4 ps at FF), because the lanes' outputs
hold longer than their budget. The top of top route 6 clocks the
registers that capture them up to about 80 ps after the lanes' mean
(flat timing 3), which a budget of 45 ps assumes away: it rests on the
top's registers being balanced to within about 35 ps of that mean, and
that is the top's open port skew item (74.1 ps in sign-off 4). The check
therefore stays failed until a top with a balanced tree is routed, and
is listed as open in the README.
