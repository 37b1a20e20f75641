Placement 11: east pins split at the staging block's middle
===========================================================

Placement 11 ran ``make grt`` from a clean build folder on commit 98e0876: the root
cells fixed beside their pins before global placement, the new clock network with the
root driver, and the east pins split at the staging block's middle (S2M from 2.16 to
158.02 um, M2S from 158.02 to 265.68 um) instead of by count, so that the S2M data pins
would stand beside the staging block they feed. It was stopped during the repair at
global routing, once the overflow was read. The floorplan check and ``signoff run
--early`` passed on its placed database.

.. code-block:: text

    Pins: 586 s2m_* on right from 2.16 to 158.02 um
    Pins: 754 m2s_* on right from 158.02 to 265.68 um
    clock_gates: 66 gates and 2812 copies, at most 16 flops within 30 um each
    cts_post: 8055 hold buffers in the database
    M4              1020279        375455           36.80%             3 /  0 / 290
    M6               843446        213190           25.28%             2 /  0 / 220
    Total           6045499       2003705           33.14%             6 /  3 / 540
    [INFO GRT-0018] Total wirelength: 1376584 um

The overflow moved from the block's lower corner to the whole east port column beside
the east staging pair (x 180 to 190 um, y 130 to 180 um), on the horizontal layers, and
the congestion report names ``s2m_drs_data`` in 1,330 of its entries. The pair blocks M1
to M4, so pins on M4 beside it have no way west but up or down the 2.16 um column, and
the data pins' nets need to go west to the block's central channel. The M2S outputs,
now packed into the top 108 um, also lost time: -37.8 ps after the placement stage's
repair against -3.8 ps on placement 9.

.. list-table::
   :header-rows: 1

   * - figure
     - run r11 (split by count)
     - placement 11 (split at the block's middle)
   * - setup after the placement stage's repair
     - -3.8 ps (placement 9)
     - -37.8 ps
   * - hold buffers after the tree stage
     - 7,452
     - 8,055
   * - setup after the tree stage's repair
     - -148.8 ps
     - -102.7 ps
   * - global routing overflow
     - 47
     - 540
   * - wirelength after global routing
     - 1,318,826 um
     - 1,376,584 um
   * - setup before repair at global routing
     - -127.7 ps
     - -190.1 ps

The split by count is back in the flow (``flow/pins.tcl``). The column beside the
staging pair is sized from the port registers' area alone (2.16 um); sizing it from the
pins that must escape along it is the next fix, and it needs its own placement. No
picture was made: the run stopped before it wrote its global-routing database.
