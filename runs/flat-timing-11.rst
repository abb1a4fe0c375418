Flat timing 11, on top route 22
===============================

``make flat-timing`` on top route 22's final database with lane route 11
in every lane, every net annotated, the top's ports counted from the
sign-off's reference register. Every path meets timing flat::

   ok: SS func setup: worst slack +5.5 ps, total negative 0.0 ps
   ok: SS func hold: worst slack +13.3 ps, total negative 0.0 ps
   ok: SS shift setup: worst slack +344.4 ps, total negative 0.0 ps
   ok: SS shift hold: worst slack +13.3 ps, total negative 0.0 ps
   ok: FF func setup: worst slack +174.7 ps, total negative 0.0 ps
   ok: FF func hold: worst slack +3.6 ps, total negative 0.0 ps
   ok: FF shift setup: worst slack +589.2 ps, total negative 0.0 ps
   ok: FF shift hold: worst slack +3.6 ps, total negative 0.0 ps

The check fails on 24 lane budget lines, each the share of the period
that the lane's constraints give the top at its ports:

===========================================  ==============  ===================================
budget                                       worst miss      at
===========================================  ==============  ===================================
output hold, shift (SS / FF)                 127.1 / 70.2 ps  ``u_lane2/eb_block[18]``, ``[59]``
output hold, func (SS / FF)                  82.1 / 25.2 ps   ``u_lane2/eb_block[18]``, ``[59]``
output setup, func (SS / FF)                 102.8 / 57.6 ps  ``u_lane0/tx_data[1]``
input setup, func at SS                      32.3 ps         ``u_lane3/rx_data[8]``
input hold, FF (func and shift)              2.6 ps          ``u_lane1/eb_high_mark[0]``
===========================================  ==============  ===================================

Flat timing 10 on top route 18 had missed flat setup at SS by 23.5 ps and
flat hold at FF by 6.0 ps, with output hold budgets missed by up to 48.8
ps. Top route 22's clock reaches the deskew registers, which take the
lanes' ``eb_block`` outputs, about 60 ps after the registers at the lane
boundary (``runs/lttpr-route-22.rst``). The paths meet timing with that
skew, while the lanes' output hold budgets assume a top clock near the
mean, which is the likely cause of the output hold misses; this was not
checked path by path, and the budget misses have not been worked on.
