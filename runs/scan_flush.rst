Scan flush on the placed netlists
=================================

``make scan-flush`` wrote each level's netlist from its placed database of
commit 2ccc04b, with the chains that the flow stitched by placement, and
shifted a pattern through every chain in Icarus with the kit's cell models
and the project's RAM models. ``test_mode``, ``scan_en`` and both resets are
held high, and the clock runs at 100 MHz. At the top the ring chains are
clocked through the clock mux, and at a partition both clock pins carry the
test clock.

.. code-block:: text

   PASS fcu_tile: 16 chains of 100 to 247 flops (3804 in all) return a 510-bit pattern after exactly their length (23 s)
   PASS fcu_link_select: 16 chains of 100 to 149 flops (2335 in all) return a 314-bit pattern after exactly their length (6 s)
   PASS fcu_top: 88 chains of 100 to 247 flops (18587 in all) return a 510-bit pattern after exactly their length (132 s)

Each chain must return the pattern after exactly its length in cycles,
inverted when its length is odd, since the SDFH flops have only QN. With the
deliberate bad input (``--bad``, one flop bypassed in chain 0) the tile fails
as it should:

.. code-block:: text

   FAIL fcu_tile: scan_out[0] should give the pattern back after 246 cycles, equal, but the pattern comes out after 245 cycles, inverted

The netlists have no clock tree yet, so the flush will be run again on the
routed netlists.
