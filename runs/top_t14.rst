top_t14: the top with an on-time slot at each port
===================================================

Run top_t14 builds the top from synthesis on the RTL of run top_bench10, with the flow of run top_t13, by
``make gds-top bumps-top TOP=build/nhr_top_t14 TOP_CORES=12``. It reads the committed slice views of run r6.
The ECO's routing also takes up every kept wire that meets its own pin on a gcell edge, which is where
both pins that stopped run top_t13's ECO routing lay.

Synthesis and placement
-----------------------

.. code-block:: text

   cells 116828
   kind flops 28987
   vt SLVT 18978 16.2%
   floorplan: 16868 um2 of synthesized cells at 18% of the spine need a spine of 127.4 um
   floorplan: die 735.750 x 376.920 um, spine from 124.630 to 252.290 um
   pdn: 60 VDD bumps
   pdn: 60 VSS bumps
   Total         25132837       3142844           12.50%             0 /  1 / 796

The on-time queues and the on-time slots' ranking add 6,468 cells and 688 flops to run top_t13's
synthesis. The floorplan sizes the spine from the cell area, so the spine is 6.5 um taller and the die
376.92 um high, with 120 bumps as before. As in run top_t13, placement's own global route estimate
overflows on one net.
