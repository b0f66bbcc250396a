Clock tree
==========

The first tree in the main flow was built on the placement of 3c614fd (WNS
+0.3 ps with ideal clocks), with the scan chains ordered by clock net. It
was a development build: its chains came from an intermediate version of the
stitching script, so `make` does not rebuild that database exactly.

.. code-block:: text

   scan chains: 197 clock nets, 196 clock-net changes along the chains, 46457 um between flops
   port registers moved: 160 late onto their leaf buffer's input, 577 early behind 55 buffers
   after the tree, WC setup WNS -197.4 TNS -58743, WC hold WNS -72.0 TNS -63968, BC setup WNS 186.6 TNS 0, BC hold WNS -86.6 TNS -91869
   after setup repair, WC setup WNS -0.2 TNS -0, WC hold WNS -72.0 TNS -63982, BC setup WNS 191.5 TNS 0, BC hold WNS -86.6 TNS -91877

Setup repair reached -47 ps within about 20 minutes and then worked through
the 1,121 failing endpoints for another 25 before it closed. Two causes lay
under the failing paths.

Clock gates clocked early. The tree builder balances a gate's registers with
the rest, so a gate sits ahead of its registers by its own delay and its
subtree, about 230 ps for the 75 flip-flops of a write-back entry. The
gating check then has that much less time than a register would.

.. code-block:: text

   writeback_buffer.pending_q[10]/CLK   clock network delay 479.2
   writeback_buffer.entry[7].gate.icg/CLK   clock network delay 251.8
   library setup time -57.8             slack -197.4 (VIOLATED)

Failing gate enables after the tree, from a tree-only trial:

=========================================  =========  ===========
Gate                                       Failing    Worst (ps)
=========================================  =========  ===========
``writeback_buffer.entry[*].gate``         12         -197.4
``index_banks.bank[*].data_gate``          7          -135.7
``allocator.fl_gate``                      1          -107.8
``color_banks.side_gate``                  1          -85.1
``intake.in_gate``                         1          -67.7
``index_tags.entry[*].tag_entry.gate``     2          -23.5
``color_banks.bank[*].data_gate``          1          -16.2
``color_banks.bank[*].word_gate``          1          -11.5
=========================================  =========  ===========

The two worst groups are gated by a slot or drain choice that comes late in
the cycle. Commit 4070049 clocks the twelve write-back entries through one
gate opened by any enqueue, with each entry holding its value unless written,
and loads the index-bank write data every cycle, since the macro uses it only
with its write enable. The other gates have short enables from flip-flops and
are left to repair.

Skew between ungated registers. The allocator loop lost about 90 ps to skew
between the write-back buffer's forward select and the FL register, both on
the free-running clock (launch 487.8 ps, capture 354.1 ps at SS with the
derates). Tree-only trials on the same stitched database compared the
clustering settings:

===========================================  ===========  ==========  =============  ==================
Clustering                                   Insertion    Spread      Setup after    Port registers
                                             at SS (ps)   at SS (ps)  the tree (ps)  about the mean (ps)
===========================================  ===========  ==========  =============  ==================
10 sinks within 20 um                        325 to 435   110.3       -196.1         -24.8 to +35.1
20 sinks within 40 um (before)               335 to 453   117.6       -197.4         -23.9 to +56.0
20 within 40, ``-balance_levels``            335 to 453   117.6       -197.4         -23.9 to +56.0
20 within 40, buffers every 60 um            312 to 432   120.1       -213.5         -62.5 to +53.1
30 sinks within 60 um                        335 to 656   321.0       -434.8         -27.0 to +208.1
===========================================  ===========  ==========  =============  ==================

The flow now clusters ten sinks within 20 um, and runs the port-register
step twice, measuring again after the first pass, because a register moved
onto its leaf buffer's input in the first pass could still sit late.
