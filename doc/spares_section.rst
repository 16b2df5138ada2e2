Spare cells
-----------

The base layout carries clusters of spare cells, so that a late logic fix
can be made in metal and vias alone. The spare stage (``10_spares``) lays a
grid of 6 columns by 8 rows over the core, at a pitch of 31.2 um across and
33.0 um up, and places one cluster at each point, 2.2 um wide over three
rows. A point that falls on a macro or its halo moves to the nearest rows
that are free, and vertical moves count double, so the points of the
line-buffer row go into the channels and edge strips beside the macros. A
point that then lands within half a pitch of a cluster already placed is
dropped, which leaves one cluster instead of two at each of the three
points in the middle channel. The 45 clusters hold 675 cells and 76.8 um²,
which is 0.59% of the 13,045 um² of routed standard cells, and no row site
is farther than 24.4 um from the centre of a cluster.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Cell
     - Count
     - Width (um)
     - Inputs
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - 0.324
     - tie net
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
     - 0.324
     - tie net
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.216
     - tie net
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - 0.270
     - tie net
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.540
     - tie net
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.540
     - tie net
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - 1.080
     - D on the tie net, CLK on ``core_clk``
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.162
     - drives the tie net
   * - Cluster
     - 15
     - 6.318 (1.71 um²)
     -

Cells are named after their grid column and row, their kind and a number
(``spare_c3_r5_nand2_0``), and the cluster's tie-low cell drives the net
``spare_c3_r5_tie_low``, which holds every gate input and flip-flop data
input of the cluster. Every output is left open. To use a spare in a fix,
you take its inputs off the tie net and connect them and its output to the
nets of the fix, with no change below the metal.

The flip-flops are clocked from ``core_clk``. Until the tree is built their
clock pins are on the tie net as well, because the tree builder stops at a
register that is kept. The clock tree stage then connects each spare
flip-flop to the nearest leaf net of the free-running register tree, that
is, a net reached from the ``core_clk`` pin through buffers alone that feeds
registers and nothing else. The spare flip-flops are on no scan chain.

Detailed placement legalizes the clusters, and the spare cells are fixed
from then on, so no later legalization moves them. The spare cells and their
tie nets are set dont_touch in every stage from the clock tree on, so that
no repair sizes, removes or buffers them. ``make spare-report`` checks the
routed layout for every kind in every cluster, every input on its own tie
net, every output open, every flip-flop on the register tree, the share of
0.5% to 1% and the reach of 25 um, and ``make spares-picture`` draws the
clusters on the placed layout (``images/spares.png``).
