Linen-TCE interface
===================

Linen-TCE takes blocks on the ingress stream, writes their tiles through four bank-group ports and
reports every tile on the tile-status port in the order the blocks arrived. A register port on its
own clock sets the surface, and a 520-bit bus passes through on ``clk_core``. Formats, addresses,
rates and error codes are given in the Linen-TCE plan.

Top ports
---------

===============  ===  =====  ========  ====================================================
port             dir  width  clock     meaning
===============  ===  =====  ========  ====================================================
``clk_core``     in   1                core clock
``clk_reg``      in   1                register clock, asynchronous to ``clk_core``
``rst_core_n``   in   1      async     core reset, active low
``rst_reg_n``    in   1      async     register reset, active low
``in_valid``     in   1      clk_core  beat valid
``in_ready``     out  1      clk_core  beat taken when valid and ready are high at an edge
``in_data``      in   256    clk_core  payload beat
``in_meta``      in   32     clk_core  metadata, sampled on a block's first beat only
``in_last``      in   1      clk_core  last beat of the block
``reg_req``      in   1      clk_reg   request, held until ``reg_ack``
``reg_ack``      out  1      clk_reg   one-cycle acknowledge
``reg_write``    in   1      clk_reg   1 write, 0 read
``reg_addr``     in   8      clk_reg   byte address, registers at multiples of 4
``reg_wdata``    in   32     clk_reg   write data
``reg_rdata``    out  32     clk_reg   read data, valid with ``reg_ack`` of a read
``smem_valid``   out  4      clk_core  a word for bank group g (bit g)
``smem_credit``  in   4      clk_core  pulse, a word left group g's write queue (bit g)
``smem_empty``   in   4      clk_core  level, group g's write queue is empty (bit g)
``smem_addr``    out  48     clk_core  group g at [12g+11:12g], word address bits [13:2]
``smem_mask``    out  32     clk_core  group g at [8g+7:8g], bit j set when value j is written
``smem_data``    out  512    clk_core  group g at [128g+127:128g], value j at [16j+15:16j]
``tile_valid``   out  1      clk_core  tile status valid
``tile_ready``   in   1      clk_core  tile status taken when valid and ready are high
``tile_x``       out  12     clk_core  tile_x of the reported block
``tile_y``       out  11     clk_core  tile_y of the reported block
``tile_error``   out  1      clk_core  the block had a format error and wrote nothing
``tex_in``       in   520    clk_core  texture return bus, north
``tex_out``      out  520    clk_core  ``tex_in`` two cycles later, south
``scan_en``      in   1                scan shift enable
``scan_mode``    in   1                test mode, selects the raw resets
``scan_in``      in   39     shift     chain inputs (see Scan)
``scan_out``     out  39     shift     chain outputs, same numbering
===============  ===  =====  ========  ====================================================

Ingress
~~~~~~~

- ``in_ready`` comes from a flop and does not depend on ``in_valid`` in the same cycle. The sender
  may raise or drop ``in_valid`` in any cycle and may pause between the beats of a block.
- A block's first beat is the first transfer after a core reset and every transfer after one with
  ``in_last``. Beats beyond the fourth are taken and dropped.
- A first beat is dispatched in the cycle after it is taken unless the engine is short of an input
  slot or a scoreboard entry. It then waits in ingress, and ``in_ready`` drops once the skid buffer
  behind it has taken one more beat.

Shared-memory writes
~~~~~~~~~~~~~~~~~~~~

- A word is written in every cycle with ``smem_valid[g]`` high. There is no ready, and the other
  fields of group g have no meaning while its valid is low. Unmasked positions carry zero.
- After the credit counters load, the words sent on group g never exceed the credits counted on it
  by more than SMEM_CREDITS = 16.
- Shared memory must hold at least 16 words per group, pulse ``smem_credit[g]`` once for every word
  that leaves the queue, and raise ``smem_empty[g]`` only when the queue is empty and every pulse
  for it has been given (it may rise in the cycle of the last pulse).
- The rated rate holds while the credit for a word is pulsed no later than the third cycle after
  the word is at ``smem_*``. One cycle later, the credit loop takes 17 cycles and a group sends at
  most 16 words in 17 cycles, and with SB_ENTRIES = 27 the rated stream runs at 2.34 to 2.45
  cycles per block, depending on where the stream starts.
- The words of one block leave in any order, and a slice's blocks leave in arrival order. Words of
  different slices interleave freely.

Tile status
~~~~~~~~~~~

- Every block is reported exactly once, errors included, in the order of its first beat at ingress.
  ``tile_x`` and ``tile_y`` are the block's metadata fields.
- ``tile_valid`` comes from a flop and does not depend on ``tile_ready``. While ``tile_ready`` is
  low, ``tile_valid`` and the fields hold.
- A block's status comes at least one cycle after the cycle in which its last word is at
  ``smem_*``.

Register port
~~~~~~~~~~~~~

- The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
  them until it sees ``reg_ack`` at an edge.
- ``reg_ack`` is high for one cycle. It comes 1 to 2 cycles after ``reg_req`` rises for a read or
  an ordinary write (just after a register reset, as "register access after a register reset"
  below says). For a COMMIT it comes once the core has taken the set, within 16 cycles when
  no core reset is in progress.
- In the cycle after ``reg_ack``, ``reg_req`` is either low or a new request. The block ignores
  ``reg_req`` during the ``reg_ack`` cycle.

Pass-through and scan
~~~~~~~~~~~~~~~~~~~~~

- In ``func``, ``tex_out`` in cycle c equals ``tex_in`` in cycle c - 2 in every cycle, through
  either reset. The bus has no reset, so ``tex_out`` is unknown for two cycles after power-up.
- ``scan_in[4s+c]`` and ``scan_out[4s+c]`` are chain c of slice s (c from 0 to 3).
  ``scan_in[37:32]`` and ``scan_out[37:32]`` are the spine's ``clk_core`` chains and
  ``scan_in[38]``, ``scan_out[38]`` its ``clk_reg`` chain.

Clock insertion
~~~~~~~~~~~~~~~

Every register of the block is clocked about the same delay after the ``clk_core`` port, most of
it the slices' own tree; an integrator who derives ``clk_core`` from a shared root balances the
block against that delay (the plan, Clocking, derives it and its OCV cost).

=======  =========================  ==========================================
corner   slice's own tree (mean of  top: mean arrival at the spine's registers
         its registers)             from the port, routed
=======  =========================  ==========================================
SS       234.7 ps                   571.7 ps
FF       148.6 ps                   364.8 ps
=======  =========================  ==========================================

The slice's figures are its timing views' (run tce_slice_07, 179.5 ps at TT); the top's are the
flow's routed report of run linen_tce_19's ECO (``r19_eco``), whose flow times SS and FF only.

Registers
---------

====  ================  ===========  ======  ====================================================
addr  name              access       reset   fields
====  ================  ===========  ======  ====================================================
0x00  CONTROL           RW, commit   0x2     [0] SHAPE (1 for two lines of 32), [1] GATING
0x04  SURFACE_BASE      RW, commit   0x0     [13:0] BASE, word address
0x08  LINE_PITCH        RW, commit   0x100   [13:0] PITCH, words per line
0x0C  COMMIT            W            none    any write transfers the working set, reads 0
0x10  BLOCK_COUNT       RO           0x0     [31:0] blocks reported since the last core reset
0x14  ERROR_COUNT       RO           0x0     [31:0] of those, blocks with ``tile_error`` = 1
0x18  ERROR_LOG         RO           0x0     [31] valid, [26:24] code, [22:12] tile_y, [11:0] tile_x
====  ================  ===========  ======  ====================================================

- Writes to CONTROL, SURFACE_BASE and LINE_PITCH change the working copy, which reads back at once.
  COMMIT copies the working set to the committed copy and transfers it to the core as one set.
- Unused bits read 0 and ignore writes. Other addresses read 0 and ignore writes, and so do writes
  to the read-only registers.
- A block is counted when its tile status is taken. ERROR_LOG holds the last such block with an
  error and its code.
- The counters reach the register block as snapshots. A read gives the exact figure once no block
  has been reported for 16 ``clk_reg`` cycles. During traffic a read gives a figure that the
  counter held at most 9 ``clk_reg`` cycles before the edge that raises its ``reg_ack`` (a snapshot
  crosses two synchronizer edges each way and is copied at the next edge, so it is at most three
  cycles old when copied, and copies follow every six cycles), and never an older one than a
  previous read gave.
- GATING only enables the slices' idle clock gating and changes nothing seen at the ports.

Where requests meet
-------------------

=====================================  ==========================================================
case                                   outcome
=====================================  ==========================================================
register write, blocks in flight       Only the working copy changes. The core sees nothing until
                                       COMMIT.
COMMIT, blocks in flight               Each block uses exactly one complete set, the one in force
                                       in the cycle its first beat is accepted at ``in_``. A block
                                       that then waits in ingress keeps that set. Blocks accepted
                                       after the cycle of COMMIT's ``reg_ack`` use the new set.
                                       Blocks accepted before COMMIT's ``reg_req`` rises use the
                                       old set. Blocks in between use either, and once one uses
                                       the new set all later ones do.
two COMMITs                            Each is acknowledged after the core has taken its own set.
                                       The core never holds a mix of two sets.
COMMIT during a core reset             A COMMIT whose ``reg_req`` rises while ``rst_core_n`` is
                                       low is taken by the reload: the committed copy already
                                       holds the new set, the core ends with it, and ``reg_ack``
                                       comes once the reload has taken it. One that rises after
                                       ``rst_core_n`` rises and before ``in_ready`` rises may
                                       follow the reload, and blocks accepted before its
                                       ``reg_ack`` use either set.
COMMIT during a register reset         The access is aborted without ``reg_ack``. The core keeps
                                       the complete set it holds. Because the reset's assertion is
                                       synchronized, a COMMIT whose ``reg_req`` was sampled fewer
                                       than three ``clk_reg`` edges before the reset reached the
                                       register block may still reach the core. The core then
                                       holds either its old set or the new one, never a mix, and
                                       no ``reg_ack`` is given.
credits during a core reset            ``smem_credit`` is ignored from the reset until
                                       ``smem_empty`` has been seen high on all four groups after
                                       release. The counters then load SMEM_CREDITS, and pulses
                                       count from the next cycle.
two slices, one bank group             Cannot happen. The rotation gives each group one slice per
                                       cycle.
two blocks on one tile or word         Write order is free until the earlier block's tile status
                                       is reported. A sender that overwrites a tile waits for
                                       that status.
one two-line block on one word         A PITCH smaller than a line's words makes a tile overlap
                                       itself. Positions written twice end with either value.
``tile_ready`` held low                Statuses hold in order. Slices go on finishing blocks, the
                                       scoreboard fills and ingress stalls. Nothing is lost. An
                                       entry retires when its status enters the tile-status port
                                       register, so the engine holds SB_ENTRIES + 1 blocks.
register access after a core reset     The register block is not reset and answers reads and
                                       ordinary writes as usual, from the first cycle.
register access after a register       A read or an ordinary write raised within the first 8
reset                                  ``clk_reg`` cycles after ``rst_reg_n`` rises is
                                       acknowledged no later than 8 cycles after the rise or 2
                                       cycles after ``reg_req`` rises, whichever is later. Reads
                                       give the defaults and writes take effect. A COMMIT raised
                                       then is acknowledged within 16 cycles of ``reg_req``.
beat in the first cycle after a        ``in_ready`` rises at most 64 ``clk_core`` cycles after the
core reset                             latest of ``rst_core_n`` rising, the last ``smem_empty``
                                       rising and ``rst_reg_n`` rising. The beat taken in that
                                       first cycle is a first beat and uses the reloaded set.
=====================================  ==========================================================

Resets at the ports
-------------------

``rst_core_n`` and ``rst_reg_n`` are each held low across at least three rising edges of their own
clock.

========================  ===============================================================
event                     ports
========================  ===============================================================
``rst_core_n`` falls      ``in_ready``, ``smem_valid`` and ``tile_valid`` are low from the
                          fourth ``clk_core`` edge at the latest. Transfers at earlier
                          edges belong to blocks that are lost.
core reset in progress    Those ports stay low. Blocks in flight are lost without status,
                          possibly after some of their words were written. The counters
                          and ERROR_LOG restart from zero. The register port and
                          ``tex_out`` carry on.
``rst_reg_n`` falls       ``reg_ack`` is low from the fourth ``clk_reg`` edge at the latest.
register reset            CONTROL, SURFACE_BASE and LINE_PITCH return to their reset
in progress               values. BLOCK_COUNT, ERROR_COUNT and ERROR_LOG read 0 and then,
                          with the next snapshot, the figures since the last core reset.
                          An access in progress is aborted, and the core keeps its set
                          and its traffic.
core reset after a        The core loads the defaults unless a COMMIT has been made since
register reset            the register reset.
========================  ===============================================================

Slice ports
-----------

Every input of ``tce_slice`` is registered on arrival and every output comes from a flop. The spine
registers both directions on its side.

================  ===  =====  ================================================================
port              dir  width  meaning
================  ===  =====  ================================================================
``clk_core``      in   1      core clock
``rst_core_n``    in   1      synchronous active-low reset from the spine's reset pipeline
``dis_valid``     in   1      this beat is for this slice (one-hot across slices)
``dis_first``     in   1      first beat of a block, stamp fields valid
``dis_last``      in   1      last beat of a block
``dis_data``      in   256    beat
``dis_meta``      in   32     metadata, valid with ``dis_first``
``dis_addr0``     in   14     line 0 start word address, valid with ``dis_first``
``dis_addr1``     in   14     line 1 start word address, valid with ``dis_first``
``dis_shape``     in   1      1 for two lines of 32, valid with ``dis_first``
``dis_tag``       in   6      scoreboard tag, valid with ``dis_first``
``dis_release``   out  1      one-cycle pulse, one input slot became free
``wr_slot``       in   1      a crossbar slot of this slice
``wr_grant``      in   1      the slot holds a credit (only with ``wr_slot``)
``wr_group``      in   2      the slot's bank group (with ``wr_slot``)
``wr_valid``      out  1      a word for the slot announced WR_LATENCY cycles earlier
``wr_addr``       out  12     word address bits [13:2]
``wr_mask``       out  8      value mask
``wr_data``       out  128    data
``done_valid``    out  1      one-cycle pulse, a block finished
``done_tag``      out  6      its tag
``done_error``    out  1      format error
``done_code``     out  3      error code, 0 without error
``cfg_gating``    in   1      static, 1 enables idle clock gating
``scan_en``       in   1      scan shift enable
``scan_mode``     in   1      test mode
``scan_in``       in   4      chain inputs
``scan_out``      out  4      chain outputs, tied to 0 in the RTL
================  ===  =====  ================================================================

- The slice has two input slots of four beats. The spine sends a first beat only when it counts a
  free slot, starting from two after reset and counting ``dis_release`` pulses. Beats may pause.
- The slice registers ``rst_core_n`` on arrival like every other input, so its logic leaves reset
  one cycle after the port. It takes no beat before the second cycle after ``rst_core_n`` rises,
  and the spine sends none for at least 20 cycles after that.
- ``wr_slot`` comes exactly every other cycle from reset, with ``wr_group`` ascending 0, 1, 2, 3.
- The word for a slot seen at the slice's port in cycle T is at the ``wr_`` outputs in cycle T +
  WR_LATENCY, with WR_LATENCY = 5. ``wr_valid`` is high only in a granted slot whose group is the
  word's bank group. A granted slot left empty returns its credit in the spine.
- The words of one block leave in any order. A block's words begin only after the previous block's
  words are all sent, and error blocks send none.
- ``done_valid`` comes in block order, no earlier than the cycle of the block's last word at the
  ``wr_`` outputs.
- A change of ``cfg_gating`` changes nothing at the other ports.
