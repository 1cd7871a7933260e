Runs 1 and 2: first synthesis and the search width
==================================================

Run 1 synthesized the whole RTL at ``SEARCH_WIDTH`` = 16 (32 candidates), flat, for 8.51 ns at the slow corner
(``make synth``). From ``build/synth/simancas_tvf.cells.rpt``:

.. code-block:: text

   standard cells                    47862
   logic without buffers, ties       47848
   flip-flops and latches            10684
   standard-cell area (um2)       861716.0

That is 54% over the planned 31,000. Flip-flops take 61% of the area: four copies of the 410-bit frame settings on
the pixel side, the line store's assembly registers and the pipelined warp. Each unit synthesized alone gave the
search as about 1,340 cells plus 234 per candidate, so the allowed range of 12 to 24 moves the block by 935 cells per
step of 2 and cannot reach 31,000.

Run 2 set ``SEARCH_WIDTH`` = 12, the value nearest the plan:

.. code-block:: text

   standard cells                    46587
   logic without buffers, ties       46573
   flip-flops and latches            10366
   standard-cell area (um2)       834119.9

The plan's size section records both counts. The locked size limit (62,000 cells) holds.
