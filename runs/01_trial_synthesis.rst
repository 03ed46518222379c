.. ============================================================================
.. 01_trial_synthesis.rst : first synthesis of both levels
.. ============================================================================

========================================
Run 01: Trial Synthesis and FIFO Depth
========================================

The lane was synthesized alone at the SS corner with the RVT, LVT and SLVT
libraries and the SRAM views, at three token FIFO depths. The top was
synthesized with the lanes as black boxes. The counts are given in the
following table.

=========================  ========  ===========  ===========================
Level                      Cells     Registers    Area (um2, SRAMs included)
=========================  ========  ===========  ===========================
``vac_lane``, depth 4      6,832     2,515        2,905
``vac_lane``, depth 8      7,704     3,131        3,120
``vac_lane``, depth 12     8,397     3,745        3,331
``vac_top``, own logic     10,980    4,333        not recorded
=========================  ========  ===========  ===========================

The depth nearest the 22,000-instance estimate of the specification is 12,
the largest allowed, so ``TOKEN_FIFO_DEPTH`` was set to 12. At that depth the
lane is far below the estimate: the project's synthesis script (register
policy keep, scan-ready flops) later gave 9,218 cells, and the placed and
routed lane holds 11,813 placed cells with its tree and repair buffers. The
estimate assumed more logic than the function needs. Neither the lane nor the
top was padded. The top's own logic is near its 12,000 estimate (11,566 cells
from the project's script). The whole block therefore stays well below the
100,000 placed instances of the estimate. The plan sizes of the
floorplan were derived again from the real counts (run 02 and the floorplan
document).

Not checked here: timing beyond the synthesis estimate, which met the
1.176 ns clock on both levels.
