Linen-TCE design review
=======================

Each row is a case that failed against the first plan, worked through concretely. Rows 1 to 15
come from the review of the plan before design work, rows 16 to 19 from a second review of
its reset and ordering rules, and rows 20 to 24 from a review of the crossbar, done report and
scoreboard as changed for the top's timing (RTL at 8e9e067). Row 25 was found by the directed
check of the first revision B patch, and rows 26 to 30 come from a review of the revision B text of
the plan. The Linen-TCE plan and the Linen-TCE interface carry every fix.

.. csv-table::
   :header: "#", "Failing case", "Severity", "Fix, or reason for none", "Test or run"
   :widths: 3, 32, 7, 30, 28

   1, "A 2:1 block with eight planes is 66 bytes and three beats, so ingress gives one block in
   three cycles. Sixteen planes do not fit the length field.", serious, "Rated blocks are at most
   64 bytes. Bit-plane blocks carry at most 15 planes. The eight-plane rate is
   stated.", "``linen_tce_tb +test=workload``, ``linen_tce_tb +test=planes8``, ``linen_tce_tb
   +test=errors`` (16-plane mask)"
   2, "Beats counted as ceil(length/32) give one beat for 33 bytes and none for a 1-byte payload,
   so the next block's beat is read as payload.", serious, "floor(length/32) + 1 beats, framed by
   ``in_last``. A mismatch is error 1.", "``linen_tce_tb +test=formats`` (lengths 0, 31, 32, 63,
   64, 95, 96, 127), ``linen_tce_tb +test=errors``, ``tce_slice_tb +test=formats``"
   3, "A 64-token zero-run block at the head holds its entry for about 94 cycles while rated blocks
   keep arriving, and 32 entries stall ingress.", serious, "Entry lifetime derived. 23 entries for
   the rated stream, 47 for the mixed one, and the mixed rate at 32 is stated.", "``linen_tce_tb
   +test=mixed``"
   4, "With 8 × 8 tiles, a pitch that is a multiple of four words puts a whole tile in one bank
   group, and a block takes 64 cycles.", serious, "Tiles are one line of 64 or two of 32, each
   contiguous, so an aligned tile has two words per group. The unaligned rate is
   derived.", "``linen_tce_tb +test=geometry``, ``tce_slice_tb +test=unaligned``"
   5, "A ready on each group cannot stop the rotation in time. The next slice's word overwrites the
   held one, words are lost and the engine hangs.", serious, "Shared memory returns credits, and a
   slot is granted only against a credit.", "``linen_tce_tb +test=credits`` (one group withheld,
   then each in turn), ``tce_slice_tb +test=grants``"
   6, "The end-of-block compare sits in the pointer loop and is what the ECO widens under frozen
   placement.", serious, "The end is registered, with one idle cycle between zero-run
   blocks.", "``tce_slice_tb +test=zero_run``, routed timing of the loop in revision A (revision B
   not started)"
   7, "Slices leave reset after the spine, which then takes stale tags and releases and raises
   ``in_ready`` too early.", serious, "Stretched reset through pipelines of equal depth.
   ``in_ready`` waits for a release counter and the reload.", "``linen_tce_tb +test=reset_core``,
   ``linen_tce_tb +test=reset_register``"
   8, "A surface write with blocks in flight reaches blocks already in slices, and a core reset
   leaves the core's set unknown.", serious, "Each block is stamped with the set in force when its
   first beat is accepted, sets move whole on COMMIT, and a core reset reloads the
   set.", "``linen_tce_tb +test=commit``, ``linen_tce_tb
   +test=reset_core``"
   9, "At the fast corner a boundary flop's early clock-to-output is shorter than the hold need of
   a capture flop clocked 30 ps late, and neither level sees both sides.", serious, "Boundary skew
   within 20 ps, minimum port budgets with 10 ps of margin, and flat timing.", "``make flat-timing``
   at both corners in every mode, written but not yet run on final netlists (it needs the routed
   top); the spine's clock branches are balanced to each slice within 10.3 ps (run linen_tce_06)"
   10, "A short zero-run block decodes before its rows drain, and clearing the assembly buffer for
   the next block loses them.", minor, "Rows are cleared as they are written, and the decoder
   stalls while rows outrun staging.", "``tce_slice_tb +test=zero_run``"
   11, "Port valids from synchronously reset flops stay high for an edge after reset
   asserts.", minor, "Port flops clear first in reset, as amended by row 18.", "``linen_tce_tb
   +test=reset_core``, ``linen_tce_tb +test=reset_register``"
   12, "Gated flops of an idle unit see no edge during reset and stay unknown.", minor, "Clock-gate
   enables are forced on during reset.", "four-state reset simulation (``make reset-x``)"
   13, "Revision B takes the only zero-run error code, so overruns would decode
   silently.", minor, "Value and payload overruns are errors 4 and 5 in both
   revisions.", "``tce_slice_tb +test=errors``, ``linen_tce_tb +test=errors``, ``linen_tce_tb
   +test=slices``"
   14, "Three channels a side cannot give four bank groups a mouth each.", minor, "Five channels a
   side, including the north and south ends.", "floorplan check"
   15, "The spine's 6,400 flops in four chains take 16 us to load.", minor, "Six spine chains on
   ``clk_core``.", "``make scan-flush-top``: six ``clk_core`` chains of 1,164 and 1,165
   flops and one ``clk_reg`` chain of 192 shift through on the placed top"
   16, "Two blocks for one tile in different slices write in either order, so the older data can
   land last.", minor, "None in hardware, as write order between blocks is free. The sender waits
   for the earlier tile status, which follows the block's last word.", "``linen_tce_tb
   +test=commit`` (case ``same_tile``), ``linen_tce_tb +test=tile_ready``"
   17, "A core reset with words still queued. Their credits arrive after the counters reload, and a
   queue overflows.", serious, "Credits are ignored until ``smem_empty`` is seen on all four
   groups, then the counters load SMEM_CREDITS.", "``linen_tce_tb +test=reset_core``,
   ``linen_tce_tb +test=credits``"
   18, "Valids gated by the asynchronous reset fall between edges, so a transfer can be seen on one
   side only.", serious, "Assertion is synchronized too. Port flops clear at the first edge, the
   logic behind them a cycle later.", "``linen_tce_tb +test=reset_core``, ``linen_tce_tb
   +test=reset_register``"
   19, "A reload after a register reset alone would swap in the defaults under live
   traffic.", serious, "Only a core reset reloads. A register reset leaves the core's set
   alone.", "``linen_tce_tb +test=reset_register``"
   20, "A rated block on an idle engine: its last word is at ``smem_*`` in cycle 10 after its last
   grant, and the done report, held one cycle at its row, reaches ``tile_valid`` in the same cycle.
   The interface asks for the status a cycle later. The top bench counted the cycle's words before
   its status and took the tie.", minor, "A third done register at the row. The bench now fails a
   status that comes in the same cycle as its block's last word. The RTL at 8e9e067 failed all 12
   top tests under that check, and the RTL at 79e67c4 passes them.", "every ``linen_tce_tb``
   test"
   21, "The scoreboard table sums to 47 cycles, so 24 entries, but 26 entries gave 2.037 cycles per
   block, and the mixed-stream lifetime was the old 95 cycles.", minor, "The table has the third
   done register, and the text gives the turnaround it leaves out and about 51 entries for the
   mixed stream. ``SB_ENTRIES`` is set to 27 by the bench.", "``linen_tce_tb +test=workload``,
   ``linen_tce_tb +test=mixed``"
   22, "The plan described eight return registers under one-hot selects. Built as written, eight
   row-width buses cross the middle cut, 2,312 bits where 70 um of spine carries about
   1,785.", minor, "The plan describes the four row buses, each with its own phase bit.", "every
   ``linen_tce_tb`` test, since a wrong phase loses every word"
   23, "Shared memory that pulses a credit in the fourth cycle after the word makes the loop 17
   cycles, and with SB_ENTRIES = 27 the rated stream falls to 2.34 to 2.45 cycles per block,
   depending on where the stream starts, as entries are held longer and the scoreboard sets the
   rate. The interface did not state the limit.", minor, "The interface states the latest pulse
   that holds the rated rate, and the rate one cycle later.", "the committed bench pulses in the first cycle after the word; a copy of
   ``linen_tce_tb +test=workload`` with the pulse moved (not committed, RTL at 29b8e05) gave 2.000
   cycles per block with the pulse in the third cycle and 2.348 in the fourth"
   24, "The plan's chains of about 1,050 spine and 1,100 slice flops are stale.", minor, "The plan
   gives the stitched lengths.", "``make scan-flush-top``, ``make scan-flush-slice``"
   25, "An escape reaches up to eight assembly rows, and the fill stall covers the three that a run
   reaches. A one-token block after a block whose rows are not yet sent marks those rows, and they
   go to staging with the earlier block's values.", serious, "Revision B holds the registered fill
   while a row that it reaches is pending and not being cleared, and the decoder stalls with
   it.", "``tce_slice_tb +test=escape`` on revision B (one-token blocks after blocks with a value in
   every row); the first patch, without the hold, failed the case with 1,805 errors"
   26, "The plan's only way to hold the pointer was the reserved code's leg of the final select,
   which revision B gives to pointer + 8, so the fill stall and the new hold would have no
   hold.", serious, "The plan states that the pointer loads through an enable behind the select
   in both revisions, reached by every stall from registers.", "``tce_slice_tb +test=grants`` and
   ``+test=escape`` on revision B"
   27, "The ECO budget rested on the difference of two generic synthesis totals, a net count that
   bounds the added cells from below and gives no moved cells.", serious, "The plan says so, and
   the count against 400 cells is left to the ECO on the routed database.", "none yet: the ECO on
   the database has not been written"
   28, "Tying the two flops of code bit 1 low would misreport errors 2 and 6 if the registers
   carried every format's codes.", minor, "Both carry zero-run codes only (1, 3, 4, 5). The flops
   stay, inputs tied low, as the clock tree and chains are frozen.", "revision B's function checks
   (``signoff run signoff/tce_slice_b.toml --only lock,design,bench,coverage,mutants``)"
   29, "Pending was not defined. Read as holding unsent values, a literal followed by an escape of
   63 zeros in the same block waits on its own row 0 and hangs.", minor, "A row is pending from the
   fill that completes it until its clear lands.", "``tce_slice_tb +test=escape`` on revision B
   (a literal then an escape of 63 zeros)"
   30, "A held fill released at the edge where the last clear lands marks that row at the same edge
   as the clear, and the row is lost unless the mark wins.", minor, "The plan states that the mark
   wins.", "``tce_slice_tb +test=escape`` on revision B (one-token blocks back to back, every word
   checked, 16.000 cycles a block)"
