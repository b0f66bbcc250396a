Design review
=============

Before design work, concrete cases were worked through the plan step by step and its area, pin
and timing budgets were recomputed. Each finding came with a failing case, and the plan and the
interface specification contain its fix. The last column names the testbench run or flow step
that exercises the case.

.. list-table::
   :header-rows: 1
   :widths: 38 9 30 23

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A macro row with 14 um channels and 15 um edge strips needed
       8 x 16.72 + 4 x 14 + 2 x 15 = 219.8 um in a 211 um core, and a wider core fell to 51.7%.
     - serious
     - Channels of 12 um and strips of 10 um give 201.8 um, derived again after synthesis.
     - floorplan run, CI floorplan check
   * - Four quads on one position each read the same two banks. Reads had priority, a four-entry
       write buffer overflowed or deadlocked, and a correct stall gave 2 pixels per clock.
     - serious
     - No bank read on a forwarding match, merging by word, 12 entries, drains into idle banks,
       MA stall below eight free entries.
     - ``test=pileup``, ``test=workload`` (raster order), ``test=order``
   * - The pipeline count left out the macro's sampling cycle. An entry freed when its bank inputs
       were loaded, before the macro wrote it, so a reader steered to it merged the old map.
     - serious
     - Latency recounted as 10 of 11 cycles (11 since the lane stage was split). An entry stays a forwarding source until the macro
       has captured its write.
     - ``test=pileup``, ``test=order``, assertion that every beat leaves within 11 cycles
       of acceptance
   * - A quad held after a color miss kept the tile match from IN, so its plane still missed after
       the fill and the block refilled entry after entry from the first miss after reset.
     - serious
     - Each refill recomputes the held quad's match from the live tags. The victim is never an
       entry that the held quad uses.
     - ``test=reset``, ``test=miss`` (full color tag array, dirty victims)
   * - Two younger quads on one shared edge had merged before a color miss cancelled them. The
       first, replayed against the second's map, read a stale plane and sent a false fragment.
     - serious
     - A color miss cancels every younger quad before its write-back, so replay starts from the
       maps as they were before the miss.
     - ``test=replay``
   * - IN formed base + 9(ty x pitch + tx) and compared 28 bits with 128 tags, about 720 ps of
       logic at SS against about 740 ps available.
     - serious
     - Tags hold tile coordinates. The block address is formed only for a miss or write-back, and
       a change of base, pitch, samples or swizzle flushes first.
     - placed timing of IN at SS, ``test=config``
   * - At 1 sample, a row with only its even pixel covered beside a drawn pixel found no free
       plane below the sample count and took the read-modify-write path.
     - serious
     - The new plane ranges over planes 0 to 7 at every count. Only 8 samples can need the
       read-modify-write path.
     - ``test=edge``, ``test=read_modify_write``
   * - In the ECO revision, drop flags applied at the drain belonged to a later quad, and a select
       by buffer slot pointed at a slot that a dropped write never filled.
     - serious
     - The ECO flip-flops gate the enqueue of an unchanged row. Forwarding is chosen by word
       address, never by slot.
     - ``test=pileup`` and ``test=vectors`` on the ECO revision
   * - Tag valid bits and configuration registers sat behind gates enabled only by a write, so
       reset never reached them and a start from all ones wrote back garbage.
     - serious
     - Every gate enable includes the synchronized reset, and the flush for the tag arrays.
     - four-state reset simulation, ``test=reset``
   * - 16 chains of at most 800 flip-flops hold 12,800 against about 12,100 estimated.
     - minor
     - Balanced chains with their length taken from the synthesized flip-flop count.
     - scan shift simulation
   * - Refinement, no fault. A color miss found in LA had to stop the next quad's write-back
       enqueue in the same cycle.
     - none
     - The miss is found at the end of FL, where the fragment list is complete and before any
       enqueue. Cancelled quads hold only reservations, and quads in the LA queue passed the check.
     - ``test=replay``, ``test=miss``, ``test=vectors``
   * - Later, in the testbench. With two drains a cycle the buffer took exactly the two entries
       that each quad adds, so any cycle without a drain was lost for good, and strips of 4x edge
       quads held the allocator for room.
     - serious
     - One drain a cycle for every index-map bank that MA does not read.
     - ``test=edge``, ``test=order``
   * - Later, in the testbench. A column of quads walked top to bottom read and wrote the same two
       index-map banks at new words in every cycle and ran at 2.1 pixels per clock.
     - serious
     - Index-map banks are hashed by row, pair ^ row[2:1], so columns spread over the four bank
       pairs as rows do.
     - ``test=order`` (column phase)
   * - Later, in the model check. A drain and an enqueue that merges into the same pending entry
       at one edge lost the merged write.
     - serious
     - An entry that the quad in FL is about to merge into does not drain in that cycle.
     - index-map pipeline model, ``test=pileup``
   * - Later, in the model check. In the ECO revision a quad three behind an unchanged row
       selected the buffer at MA, and no entry existed at MR.
     - serious
     - MA matches the quad in FL only on the rows that it will enqueue.
     - ECO pipeline model, ``test=pileup`` on the ECO revision
   * - Later, in the model check. A replayed quad passed MA while older quads were still
       draining after a color miss, and met the held quad in FL.
     - serious
     - MA stays stalled from the cancelling edge until the held quad moves on.
     - color-miss replay model, ``test=replay``
   * - Later, in a second review. A quad in MA takes a pending entry's map and skips its bank
       read. Had the entry drained in that cycle, it could be refilled before the quad merged in
       MR.
     - none
     - Already handled. The entry does not drain while a row of the quad in MA uses its word, and
       that row's bank is kept from draining.
     - ``test=pileup`` (case 1) on both revisions
   * - Later, in a second review. In the ECO revision a full cover that changes nothing is not
       enqueued, and a partial cover of the same word three quads later meets it in FL.
     - none
     - Already handled by the rule from the ECO model check. That quad reads the bank.
     - ``test=pileup`` (case 2) on both revisions
   * - Later, in a second review. Eight one-row quads write eight words of index-map bank 0 back
       to back, so nothing drains, and then a quad misses a full index-map tag array or a flush
       packet arrives. A write-back started then would miss the newest maps.
     - none
     - Already handled. The miss and the packet wait until the write-back buffer is empty.
     - ``test=pileup`` (case 3, eviction and flush) on both revisions. The test does not
       fail when only the empty-buffer term is removed, because the buffer drains while the
       missing quad waits in MA; it fails when the lanes' idle term is removed as well.
   * - Later, in a second review. Two quads back to back cover different samples of one pixel and
       no later quad reads the bank, so the first entry could drain as the second merges into it.
     - none
     - Already handled by the rule from the index-map model check.
     - ``test=pileup`` (case 4) on both revisions
