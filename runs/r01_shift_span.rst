Run r01: first synthesis and the shift span
===========================================

The full RTL was synthesized at the slow corner with registers kept, at three
values of ``SHIFT_SPAN``, from the same sources (commit 148e079, the span passed
as a parameter). Counts are the synthesis tool's, before scan, taps and repair.

.. list-table::
   :header-rows: 1

   * - ``SHIFT_SPAN``
     - cells
     - registers
     - cell and macro area (um2)
     - estimated setup slack (ps)
   * - 16
     - 54,256
     - 18,098
     - 33,297
     - 1
   * - 24
     - 58,303
     - 18,211
     - 33,961
     - 10
   * - 32
     - 62,734
     - 18,354
     - 34,543
     - 1

Each step of 8 bytes adds about 4,200 cells, nearly all of them crossbar
multiplexers. The span is set to 16, the value nearest 50,000 cells and the
least that the frame actions need (8 bytes for PPPoE and PPP and 4 per tag).

The macro area is 24,784 um2, so the standard cells take about 8,500 um2 at
span 16, inside the plan's 9,000 to 9,500 um2 once scan flops and taps are
added. The register count, 18,098, is above the plan's 12,000 datapath flops:
the delay line, the output queue and the crossbar's selects account for most
of it.
