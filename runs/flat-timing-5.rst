Flat timing 5
=============

``make flat-timing`` on the lanes of sign-off 5 (lane route 7) in the top of
sign-off 6 (top route 11), with every net annotated at both corners::

   ok: SS func annotation: 0 unannotated drivers with loads, 0 partly annotated (of 1088 and 0 reported)
   FAIL: SS func setup: worst slack -168.1 ps, total negative -3777.8 ps
   ok: SS func hold: worst slack +14.9 ps, total negative 0.0 ps
   ok: SS shift setup: worst slack +289.0 ps, total negative 0.0 ps
   ok: FF func setup: worst slack +25.5 ps, total negative 0.0 ps
   FAIL: FF func hold: worst slack -6.0 ps, total negative -47.7 ps
   ok: FF shift setup: worst slack +555.4 ps, total negative 0.0 ps
   FAIL: FF shift hold: worst slack -6.0 ps, total negative -47.7 ps

The setup misses at SS are the scan enable at the clock gates that
sign-off 6 also reports (-168.1 ps flat, -206.6 ps in sign-off's own run
through the lanes' views). The hold misses at FF are lane-to-top paths,
-6.0 ps from ``u_lane3/u_block_lock/locked`` and -5.5 ps from
``u_lane3/u_eb/read_block[27]`` into the deskew input register, where the
top alone meets hold by +2.8 ps through the lanes' views: the 4 to 6 ps that
a block's hold loses in flat timing against its view.

The lane port budgets now miss by more than in flat timing 4, at SS in
``func``: the transmit ready input by up to 60.5 ps (``u_lane0/tx_ready``),
a transmit word output by 32.9 ps, and the channel outputs' 45 ps hold
budget by 62.8 to 94.2 ps. The gate copies and the balance at global route
moved the top's registers from the mean that the lanes' branch was balanced
against at the tree (DR38), and the lanes' branch was not balanced again.
This stays listed under ``flat-timing`` in ``signoff/pending``.
