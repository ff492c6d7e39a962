Run 05: clock trees and hold repair on run 03's placement
=========================================================

The clock-tree stage had never finished on this design. These runs took run 03's placed database (commit e0c5959,
4 threads) through the tree, the test-branch balancing and hold repair, to settle the tree settings and the hold
cells before the first full pass. Figures come from scripts/clock_report.py on the saved trees, with parasitics
estimated from placement, and from the stage logs. They include the memories, whose Liberty is typical only, so
they are estimates.

Clock trees
-----------

The first tree used LVT buffers with ten-sink clusters, and hung each memory clock pin on the nearest core leaf
net. A memory clock pin loads 25 fF, as much as fifty flops, so those leaves came out last. With the memories on
leaf buffers of their own the skew was within the target, but the insertion was not:

.. code-block:: text

   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      13330     16     335.5     390.3    54.8
   clk_rx    SS       3644      0     298.4     329.0    30.6

The core tree had eight levels of LVT buffers. Commit 71fe991 builds the trees from SLVT buffers with clusters of up
to twenty sinks within 60 um, which removes a level:

.. code-block:: text

   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      13330     16     264.9     302.5    37.6
   clk_rx    SS       3644      0     247.5     290.5    43.0
   clk_tx    SS        294      0     143.3     161.7    18.4
   clk_ring  SS        181      0      85.2      91.7     6.5

.. table::

   ===========================  ===================  ===================
   figure                       LVT, 10 a cluster    SLVT, 20 a cluster
   ===========================  ===================  ===================
   clk_core insertion at SS     390.3 ps             302.5 ps
   clk_core skew at SS          54.8 ps              37.6 ps
   clk_rx insertion at SS       329.0 ps             290.5 ps
   clk_rx skew at SS            30.6 ps              43.0 ps
   ===========================  ===================  ===================

Before the test branches are balanced, the four test-mode insertions at FF differ by 141 ps (clk_ring's small
tree is earliest). The stage pads each branch with buffers until every domain is within 10 ps of the latest, and
after three rounds the mean insertions were 210.5, 210.9, 207.6 and 208.5 ps.

Hold repair
-----------

With the delay cells still barred by the rule that keeps repair off narrow-pin cells, hold repair used BUFx4f:

.. code-block:: text

   [INFO RSZ-0046] Found 7691 endpoints with hold violations.
       final |       0 |    1193 |            0 |    +4.9% | -37.572 | -7938.325 | g_lane[0].u_rx_lane.sample_data[51]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   SLVT 4.5% of 120548 cells, hold cells 8.0% of cell area

The database held 11,985 BUFx4f hold buffers. At the fast corner the endpoints within 10 ps of a miss were about
1,000 memory input pins (50 ps of hold), 554 flop data pins (mostly the lane sample registers behind the rx ports)
and 352 scan inputs. Commit c02119c frees the HB*xp67 delay cells for hold repair and bars every BUFx in that step:

.. code-block:: text

   [INFO RSZ-0046] Found 3585 endpoints with hold violations.
       final |       0 |    3800 |            0 |    +1.4% |  10.002 |   0.000 | g_link[1].u_link_fifo.storage[137]/SI
   hold cell HB4xp67_ASAP7_75t_R 3800
   SLVT 4.8% of 112343 cells, hold cells 2.4% of cell area

Hold then met its 10 ps margin at every corner in seven minutes, with 2.4% of cell area against the limit of 10%.

Setup repair
------------

A setup repair on the worst endpoint (repair_tns 0) gained 130 ps in its first 300 moves, mostly by sizing, at about
five seconds a move:

.. code-block:: text

      0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -339.296 | -105125.3 | -1011620.2 | 5934 | g_lane[4].u_in_port.outstanding[5]/D
    300* |  0 | 237 | 44 | 0 | 24 | +0.0% | -209.196 |  -78311.0 |  -769337.6 | 5934 | g_lane[4].u_in_port.outstanding[5]/D

The tree stage now runs 250 such moves before hold repair. Global routing of the tree with the BUFx4f hold buffers
had no overflow (31% of the M2 to M7 resources used) and read the worst setup slack 175 ps below the placement
estimate (-514.3 ps), and was stopped there. Not run on these databases: detailed routing, the GDS and sign-off.
