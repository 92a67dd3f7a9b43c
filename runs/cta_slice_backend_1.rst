cta_slice clock tree: hold at the ports and the SRAM inputs
===========================================================

After the tree (BUFx12_ASAP7_75t_L on M4 and M5, insertion 290.9 to 346.2 ps at SS, skew 55.3 ps) the slice
met setup within 67 ps but missed hold on 4,958 endpoints at FF, 56 ps at worst. The first repair, capped
at 15% of the instances in buffers, stopped:

.. code-block:: text

   final |       0 |    4489 |            0 |    +4.8% | -57.735 | -27222.592 | landing_sideband[5]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis. Grouped by start and end, the misses at FF are the input registers behind the 545-bit ports
(``bf_rd_data`` and ``bf_rd_sb`` 544, ``ct_data`` 441, ``dn_len`` 32, ``cfg_eg_speed`` 22), the SRAMs'
``wdata_in`` (504, with the 50 ps hold of the macro's view), and register paths into the return FIFO
(931), the egress register (146) and the landing register (120). The port paths carry a minimum input
delay of 0 ps against the mean clock arrival, so each needs the hold time, the 8 ps uncertainty, the
margin and its register's offset from the mean as wire and cell delay. With BUFx2 at about 12 ps at FF
that is four or five buffers an input.

Fix. The hold repair may use the delay cells HB1xp67 to HB4xp67 (RVT) that the synthesis list bars. The
cap went up to 40%. The second run met hold (+4.0 ps at FF) with 5,353 HB4xp67, but their 180 ps at SS
sat on ports whose budgets leave about 150 ps, and setup fell to -57.1 ps on ``bf_rd_data[511]``,
``bf_rd_sb[0]`` and ``cfg_eg_speed[23]``. A setup repair after the hold repair that keeps the buffers
(``-skip_buffer_removal``) resized ten cells and brought setup back.

=============================  ============  ============  ============  ===================
Run                            Setup SS      Hold FF       Hold cells    Cell area
=============================  ============  ============  ============  ===================
BUFx2, 15% cap                 -67.4 ps      -57.7 ps      4,489         stopped
HB4xp67, 40% cap               -57.1 ps      +4.0 ps       about 5,350   not recorded
HB4xp67, setup repaired after  +6.3 ps       +0.7 ps       5,353         4,912.6 um2
=============================  ============  ============  ============  ===================

The hold cells are 546.3 um2, 11.1% of the cell area, over the 10% of the plan. The port budgets set the
count: a minimum input delay that counts the neighbour's clock-to-output would remove most of the 1,071
port endpoints. The 10 ps hold margin left 0.7 ps at FF, because the repair gave up on the last
endpoints within the margin.
