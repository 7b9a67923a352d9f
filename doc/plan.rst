Linen-TCE plan
==============

Linen-TCE is the decompressing tile-copy engine of one GPU shader cluster. It takes compressed
blocks of 64 BF16 values from a 256-bit valid/ready stream, decodes them in eight identical slices
and writes the expanded tiles into shared memory through four 128-bit bank-group ports. It is built
in ASAP7 at 1.1 GHz. The slice (``tce_slice``) is hardened once and placed eight times as
``u_slice_0`` to ``u_slice_7`` around the shared top (``linen_tce``), which we call the spine. The
ports and registers are specified in the Linen-TCE interface.

Data flow
---------

- Ingress registers every beat at the west edge. The dispatcher gives each block to the next slice,
  in round-robin order, that has a free input slot, allocates its scoreboard entry and stamps it
  with its start addresses and tile shape.
- The slice decodes the block into 64 values, writes them as eight rows into staging and reads them
  back through the realigner as words for shared memory.
- The crossbar collects the words on a fixed rotation and drives the four bank-group ports at the
  east edge. Shared memory returns a credit for every word that leaves its write queue.
- Each slice reports a finished block by its scoreboard tag. The scoreboard retires blocks in
  allocation order and reports each tile on the tile-status port.

Blocks and formats
------------------

The 32-bit metadata travels on the first beat of a block. It holds the format code
(``in_meta[1:0]``), the length in payload bytes minus one (``[8:2]``), tile_x (``[20:9]``, the
first value of the tile along its line) and tile_y (``[31:21]``, its first line).

A block has exactly floor(length/32) + 1 beats, and its last beat carries ``in_last``. Payload bit
b is bit (b mod 256) of beat floor(b/256), so payload byte 0 is ``in_data[7:0]`` of the first beat.
Values are 16 bits and are read least significant bit first.

=========  ====  ==========================================  ===============  =====
format     code  payload                                     length           beats
=========  ====  ==========================================  ===============  =====
raw        0     value i at payload[16i+15:16i]              127              4
constant   1     every value is payload[15:0]                1                1
bit-plane  2     plane mask, then the present planes         1 + 8 × planes   1 to 4
zero-run   3     tokens                                      any              1 to 4
=========  ====  ==========================================  ===============  =====

Bit-plane
~~~~~~~~~

The payload starts with the 16-bit plane mask. The present planes follow in increasing plane
number, 64 bits each. When plane p is the n-th present plane (n from 0), it lies at
payload[16+64n+63 : 16+64n] and its bit i is bit p of value i. Absent planes read as zero, so a
mask with no plane set (length 1) gives 64 zeros.

A block carries at most 15 planes, and one that needs all 16 is sent raw. The rated block is at
most 64 bytes, which is the mask and up to seven planes in two beats. A block with eight planes is
66 bytes and takes three beats.

Zero-run
~~~~~~~~

Tokens are packed from payload bit 0 upward, and the first bit read is the token's first bit. Count
fields are read least significant bit first.

=====================  ==========  ============  ===============  ====
token                  first bits  field         values           bits
=====================  ==========  ============  ===============  ====
literal                0           16-bit value  the value        17
run                    1, 0        4-bit c       c + 1 zeros      6
reserved (revision A)  1, 1        none          format error     2
escape (revision B)    1, 1        6-bit c       c + 1 zeros      8
=====================  ==========  ============  ===============  ====

The block ends when exactly 64 values have been produced, and later bits are ignored. The RTL
implements revision A. Revision B is a patch of the slice's RTL and bench (``make revision-b``
builds both in copies), applied to the frozen slice database by a functional ECO
(``make revision-b-layout``).

Tiles and addresses
-------------------

The committed register set holds SHAPE, BASE (a 14-bit word address) and PITCH (14-bit words per
line). Value (x, y) of the surface lies in word (BASE + y × PITCH + floor(x/8)) mod 2^14 at
position x mod 8. A word holds eight values, value j at bits [16j+15:16j].

- The dispatcher stamps each block with addr0 = (BASE + tile_y × PITCH + tile_x[11:3]) mod 2^14,
  addr1 = (addr0 + PITCH) mod 2^14 and the shape. The set in force in the cycle the first beat is
  accepted at ``in_`` travels with the beat through ingress and the pipelined line multiply. The slice takes the
  offset, tile_x[2:0], from the metadata.
- A one-line tile (SHAPE = 0) puts values 0 to 63 at positions offset to offset + 63 from addr0.
  Word w carries values 8w - offset to 8w - offset + 7. That is eight words when the tile is
  aligned and nine otherwise.
- A two-line tile (SHAPE = 1) puts values 0 to 31 on line 0 from addr0 and values 32 to 63 on line
  1 from addr1. Each line is laid out like a one-line tile of 32 values, in four words aligned and
  five otherwise.
- Mask bit j of a word is set where position j holds a value of the tile. Unmasked positions carry
  zero.
- The bank group of a word is its address bits [1:0]. The port of group g carries address bits
  [13:2].

Every line of a tile is contiguous, so an aligned tile has exactly two words in each bank group for
any pitch. This is what lets a fixed rotation serve the rated stream.

Crossbar and credits
--------------------

A counter t runs modulo 8, counted in the cycle in which the slices present their words at their
``wr_`` outputs. Bank group g serves slice (t - 2g) mod 8. The four slices served in one cycle have
the parity of t, and each has exactly one group, so two slices never meet on one group. A slice has
a slot every other cycle, with groups ascending, and gets two slots of each group in 16 cycles.
That is exactly what an aligned block needs.

The two slices of a floorplan row (slices 2r and 2r + 1) have opposite parity, and each slice's
return register stands at its row. The row offers one word a cycle on its own row bus: a phase bit
at the row, reset with t and toggled every cycle, picks slice 2r + (t mod 2). Bank group g takes
row (t/2 - g) mod 4 with a one-hot select of its own, decoded a cycle ahead, into a select
register. A gathered register in the spine at the height of the group's mouth follows, and a mouth
register at the east pins drives the port. The stages came from the top's timing:

- With the select and the wire to the east edge in one cycle, placement missed the output budget
  by 152 ps (run linen_tce 01).
- With one register between the rows and the mouth, the north group's words missed setup by 153 ps
  after the clock tree (run linen_tce 07). Its rows lie up to about 450 um from its mouth, and one
  select signal was buffered along the whole spine. The third stage and the per-group selects
  split that run in two.

The spine announces each slot with ``wr_slot``, ``wr_group`` and ``wr_grant``, WR_LATENCY cycles
before the slice presents its word. A slot is granted only when its group holds a credit, and the
grant takes that credit. A word once sent is never refused, so the crossbar has no skid buffers. A
granted slot that comes back without ``wr_valid`` returns its credit at the row register.

A credit goes around the following loop.

====  ================================================  ==========
edge  register                                          where
====  ================================================  ==========
0     credit counter and grant                          spine
1     ``wr_slot``/``wr_grant`` output register          slice row
2-6   slice input register to ``wr_`` output register   slice
7     row register                                      slice row
8     select register                                   spine, between the rows
9     gathered register                                 spine, at the mouth's height
10    mouth register, drives ``smem_*``                 east mouth
11    credit pulse, at the earliest                     shared memory
12    ``smem_credit`` input register                    east mouth
13    credit counter takes the credit back              spine
14    the credit is granted again                       spine
====  ================================================  ==========

Each bank group grants one slot per cycle at the rated rate, so it needs one credit per cycle of
the loop. The engine accounts for 13 of the 14 cycles. With SMEM_CREDITS = 16 a word may stay up to
two cycles longer in the write queue before a group loses a slot.

Staging
-------

Two ``fakeram_256x64`` behind ``tce_staging_ram`` form 256 rows of 128 bits. SRAM 0 holds values 0
to 3 of a row and SRAM 1 values 4 to 7. A block takes eight consecutive rows (row r holds values 8r
to 8r + 7), so staging is a ring of 32 blocks.

- Reads and writes take alternate cycles. The read cycles are locked to the slice's slots, which
  come every other cycle from reset, and the decoders' rows are written in the other cycles.
- In 16 cycles staging takes the eight rows of one block and gives the eight rows of another, so
  both SRAMs run at 100% on the rated stream.
- A block is read out only after its end has been reported without error, because a block with an
  error writes nothing. Rows of a failed block are dropped.
- The decoders stall when all 32 blocks of the ring wait for their slots.

Unit rates
----------

====================  ===============================================  ========================
unit                  work                                             cycles per block
====================  ===============================================  ========================
input buffer          one beat per cycle into either of two slots      1 to 4 beats
bit-plane decoder     four values per cycle                            16
raw and constant      one row every other cycle                        16
zero-run decoder      one token per cycle, one idle cycle at the end   tokens + 1, at most 65
staging               eight row writes and eight row reads             16
realigner             one word per slot                                16 when aligned
====================  ===============================================  ========================

A zero-run block of fewer than 16 tokens still takes about 16 cycles (now and then 18), as staging
sets the pace. At the engine the slowest of ingress, the slices and the crossbar sets the rate; the
zero-run row of the table below is met within about 1%.

=========================================  ==========  ================
stream                                     bound       cycles per block
=========================================  ==========  ================
aligned bit-plane, 64 bytes at most        all units   2
bit-plane with eight planes (3 beats)      ingress     3
raw (4 beats)                              ingress     4
constant (1 beat)                          slices      2
zero-run with n tokens                     slices      max(n + 1, 16) / 8
=========================================  ==========  ================

Eight-plane blocks therefore run at two thirds of the rated rate.

Unaligned tiles
~~~~~~~~~~~~~~~

An unaligned line needs one more word than an aligned one, so a one-line block takes nine slots
and a two-line block ten. At four words per cycle the crossbar alone allows 2.25 and 2.5 cycles per
block, or 18 and 20 cycles per block in a slice. The realigner sends unaligned words in address
order, holding the previous row, and the first word of each line waits for its bank group's slot.
A one-line unaligned block therefore takes 18 to 24 cycles in a slice (20.7 on average over random
addresses) and a two-line block 20 to 32 (26.5 on average). Consecutive one-line tiles along the
same line take 24 cycles each. With eight slices the engine runs the one-line unaligned tiles of
the bench's ``unaligned`` case (random addresses, with chains along a line) at 3.0 cycles per block
(``linen_tce_tb +test=geometry`` prints ``unaligned_cycles_per_block`` over that phase); no figure
is given for two-line tiles.

Scoreboard
----------

``SB_ENTRIES`` entries are allocated in order when a block's first beat is dispatched and retired
in the same order to the tile-status port. An entry lives from allocation to retirement, and
retires when its status enters the tile-status port register, so with ``tile_ready`` held low the
engine holds SB_ENTRIES + 1 blocks. For a rated block this is as follows.

=======================================================================  ======
step                                                                     cycles
=======================================================================  ======
first beat to the slice's input slot (stamp, row, slice input)           4
second beat                                                              1
decoder start                                                            1
decode into staging                                                      16
registered end                                                           1
wait for the slice's next slot                                           0 to 1
eight slots, then WR_LATENCY to the last word at ``wr_``                 19
done through three row registers and the scoreboard to ``tile_valid``    5
total                                                                    47 to 48
=======================================================================  ======

That is about 32 cycles plus the decode. The last word takes four registers from the row to the
port and the done report, through the scoreboard, three. The report therefore waits two more
cycles at its row, so the tile status comes one cycle after the last word is at ``smem_*``.

- The rated stream allocates an entry every two cycles, so the table asks for about 48 / 2 = 24
  entries. The bench needs 27 to hold 2.0 cycles per block (26 gave 2.037 before the third done
  register), so an entry is held about six cycles longer than the table shows, in dispatch and
  retirement turnaround that the table leaves out.
- A 64-token zero-run block decodes in 65 cycles instead of 16, so it lives about 97 cycles by the
  table and about 103 with that turnaround. While it waits at the head, rated blocks keep
  arriving behind it, and they need about 103 / 2 = 51 entries.
- Ingress stops when every entry is allocated and resumes as the head retires. A stream with one
  such block in every 16 rated blocks runs at 3.87 cycles per block with ``SB_ENTRIES`` = 27
  (``linen_tce_tb +test=mixed``). Before the done report's second row register it ran at 3.88 with
  26 entries, 3.24 with 32 and 2.60 with 48. The rest of the loss is the zero-run block's four
  beats and its slice, which is busy for 65 cycles.

``SB_ENTRIES`` (24 to 48) is the sizing parameter of the top. It started at 32 and is set to 27,
the smallest count that holds the rated 2.0 cycles per block.

The pointer loop
----------------

The zero-run decoder selects the code at its 7-bit pointer in a 128-bit window, looks up the token
length and adds it to the pointer. The next token starts where this one ends, so the loop cannot be
pipelined. We restructure it at the cost of one idle cycle per zero-run block.

- The sums of the pointer and each token length (pointer + 17 and pointer + 6) are formed from the
  pointer register in parallel with the window select that exposes the two code bits. The code then
  picks a sum, or holds the pointer on the reserved code (revision A).
- The literal value and the run count come from one 17-bit rotation at the pointer, which lies
  outside the loop.
- The end of block (output index plus count reaching 64) is registered, so the pointer reloads for
  the next block one cycle later. That idle cycle writes nothing and raises no error.
- The window is two 64-bit halves, refilled from the input slot as the pointer leaves them.
- The pointer loads only when the decoder advances, through an enable mux behind the final select.
  Every stall reaches that enable from registers, in both revisions.

The loop is then the pointer's fan-out, a seven-level 128-to-1 select of two bits and a three-way
select. We place the decoder beside the staging read pins, so the loop and the realigner's read
path stay short.

The restructuring costs one idle cycle per zero-run block. A 64-token block takes 65 cycles instead
of 64 (1.6%), and blocks of up to 15 tokens lose nothing, as staging takes 16 cycles anyway. Its
area is two constant adders of 7 bits, the final select and the end register, a few dozen cells in
all. The 17-bit rotation is needed in any form of the decoder.

Revision B adds the sum pointer + 8, which the code ``1, 1`` selects in place of the held pointer,
and takes the 6-bit count from the same rotation. The end compare stays at 6 bits, since it compares
the count with 63 less the output index, and the fill end was already 7 bits wide. No flop is added.
Error code 3 no longer occurs. The decoder's ``finish_code`` and the assembly buffer's
``record_code`` carry zero-run codes only (1, 3, 4 and 5), in which bit 1 is set by code 3 alone, so
both flops of that bit hold 0. The ECO keeps them with their inputs tied low, because removing them
would change the clock tree's sinks and the scan chains, which stay frozen.

A row of the assembly buffer is pending from the fill that completes it until its clear lands,
after staging has taken it. Rows of the block in progress are therefore not pending until complete.
An escape reaches up to eight rows, where a run reaches three. The fill stall covers only those
three, so an escape could mark rows that the previous block has not yet sent, and those rows would
keep the previous block's values. In revision B the registered fill is therefore held while any row
it reaches is still pending and not being cleared, and the decoder stalls with it. The hold comes
from registers alone and reaches the pointer through the same enable as the other stalls. It
releases at the edge where the last clear lands, and at that edge the new mark wins over the clear.
This keeps one-token blocks at staging's 16 cycles (``tce_slice_tb +test=escape`` on revision B
gives 16.000 for 15 such pairs).

Yosys's generic synthesis of the decoder with its assembly buffer gives 4,845 cells for revision A
and 4,933 for revision B. That is a net count in generic cells, so it bounds the cells added from
below and says nothing of the cells moved.

The ECO works on the routed database of revision A. Revision B's synthesis differs from it at 77
register inputs, whose cones of 48 to 595 cells cannot be copied within 400 cells, so the patch is
a set of recipes: each keeps revision A's value of a net or register input and selects revision
B's on an escape, with operands taken from routed nets that carry them (found by simulating both
netlists). It adds 160 gates and two tie cells, removes 8 gates left without loads, and moves no
cell. New cells go to the centre of their nets and are legalised with all others locked, and only
the changed nets are routed again. The select lengthens the fill end and the pointer's escape leg,
so every RVT gate on a path within 15 ps of the period is then swapped to LVT, which moves no cell
or wire. The loop's routed slack at SS is +58.4 ps in revision A and +23.3 ps in revision B.

Floorplan
---------

Two columns of four slices flank the north-south spine. The east column is placed as drawn (R0) and
the west column mirrored about the y axis (MY), so every slice has its pins on the edge that faces
the spine. Slice s lies in row floor(s/2), counted from the north, in the west column when s is
even.

Slices use M1 to M6, and the top adds only M7 over them. Every east-west top signal therefore runs
in a channel. There are five channels on each side, between the four slices and at the north and
south ends, each 12 um wide. Ports are placed by interface at the channel mouths.

=======  ==============================================  ==============================
channel  west mouth                                      east mouth
=======  ==============================================  ==============================
north    none                                            bank group 0
1        ``in_data[127:0]``, ``in_meta[15:0]``,          bank group 1, slice 1's scan
         ``in_valid``, ``in_ready``, ``in_last``,
         slice 0's scan
middle   ``clk_core``, ``clk_reg``, resets, ``reg_*``,   ``tile_*``, the spine's
         ``scan_en``, ``scan_mode``, the spine's          ``scan_out[38:32]``, slice 3's
         ``scan_in[38:32]``, slice 2's scan               scan
3        ``in_data[255:128]``, ``in_meta[31:16]``,       bank group 2, slice 5's scan
         slice 4's scan
south    slice 6's scan                                  bank group 3, slice 7's scan
=======  ==============================================  ==============================

- A slice's scan ports (``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``) stand at the mouth on its
  own side nearest to its scan pins, which lie near its south edge, so each chain's port wire
  crosses one channel. With every scan input at the west middle mouth, ``scan_in[28]`` crossed the
  west channel and the spine to slice 7's south-west corner on a port wire of 309 ps, and flat
  timing of that layout missed setup into the slice's chain by 20.7 ps (run linen_tce_17).
- ``tex_in`` lies on the north edge and ``tex_out`` on the south edge, both over the spine.
- The rails reach the M7 straps by stacked vias under every strap, whose M3 to M6 pads leave a cell
  pin below them only M2. At the four bank-group mouths the mouth registers and their select logic
  pack densely by the spine's east edge, and the routers of runs linen_tce_15 to 17 left their last
  violations there, and run 19's at the channels' far east ends by the ports. Those via columns
  are kept free of cells from 16 um inside the spine to the die's east edge, along the whole
  channel and 12 um beyond its edges, each column one site wider on each side.
- The port registers stand at the mouths, so every port path is short and the run along a channel
  gets a cycle of its own. The ingress register and its skid buffer are at the west mouths, each
  bank group's mouth register at its east mouth.
- Pass-through stage 1 stands in the north quarter of the spine and stage 2 in the south quarter,
  each about 110 um from its edge, so the run between them (about 230 um) has a whole cycle.
- The dispatcher, the scoreboard and the credit counters sit at the middle of the spine.

Inside the slice the two SRAMs are stacked at the edge away from the spine, one M4 pitch (48 nm)
apart. That clearance is made by the slice's closure ECO stage, which moves the upper SRAM up on the
routed database (run tce_slice_07), and not by the slice's macro placement: the signed-off slice
database, from which revision B starts, is kept as it is, and a later derivative moves the clearance
into the floorplan's macro placement. Their pins lie on one
long side of the macro, which faces the logic. Data flows from the spine-edge pins through the
input buffer and the decoders to the SRAM pins, and back through the realigner to the spine-edge
pins. The slice's 504 pins lie on the spine edge, grouped as ``dis_``, ``wr_``, ``done_``, ``cfg_``
and ``scan_``, with ``clk_core`` and ``rst_core_n`` at the middle.

Clocking
--------

========  ======  ==========================================
clock     period  domain
========  ======  ==========================================
clk_core  909 ps  slices, spine datapath, pass-through bus
clk_reg   5 ns    register block, asynchronous to clk_core; at most 200 MHz
========  ======  ==========================================

=======  ===================  ========  =========
mode     clocks               scan_en   scan_mode
=======  ===================  ========  =========
func     as above             0         0
shift    both at 10 ns        1         1
capture  both at 10 ns        0         1
=======  ===================  ========  =========

- Both clocks enter at the middle west mouth. The west channels hold no rows, so the port's wire
  crosses the channel to one entry buffer at the spine's west edge.
- The entry drives three kinds of branch. The spine's own registers get a tree from the tree
  builder. Each row of slices gets a driver in the middle of the spine, with a buffer beside each
  slice's clock pin. Each east channel that holds mouth registers gets a driver at their centroid
  and leaves of at most 24 registers. Trunk wires have a repeater at least every 110 um.
- The slice's insertion delay, from its ``clk_core`` pin to its registers, is published with its
  timing views (the Liberty view's clock tree paths and the mean arrival beside it). A slice's
  registers are clocked at its pin's arrival plus that delay, which is later than the spine's own
  tree. The spine's tree is therefore put behind a chain of buffers until no branch is later than
  the spine registers that it meets, and every branch that is then early gets delay stages in front
  of its first buffer. Each slice is balanced against the spine registers on its boundary, and
  each channel against the spine's mean, so that the registers on the two sides of every slice
  boundary are clocked within 20 ps and the mouth registers near the mean.
- The tree builder's leaves reach the spine registers of one boundary up to 40 ps apart at SS
  (run linen_tce_14 before leveling). Every buffer that clocks spine boundary registers therefore
  gets delay stages in front of its input until the mean of its boundary registers lies near the
  latest such buffer, one target for all slices, and the slices are then balanced again.
- Arrivals are compared midway between the early and the late arrival at SS, as the port budgets
  and flat timing measure them. The slice's side is the mean of its boundary registers, those that
  capture from its data inputs or launch to its outputs, which its views publish beside the mean of
  all its registers (237.8 ps against 234.7 ps at SS, run tce_slice_07).
- Insertion. Every register of the block is clocked at about the same delay from the
  ``clk_core`` port, and the slices set it: a slice's registers are clocked at its pin's arrival
  plus its own tree, 234.7 ps at SS, 148.6 ps at FF and 179.5 ps at TT (mean of its registers,
  run tce_slice_07). The slice's pin is reached through the port wire across the west middle
  channel, the entry buffer, a row driver in the spine and a buffer beside the pin, and the spine's
  leaves are then put behind delay stages to match (the leveling above, one target for all, the
  latest leaf at 611.3 ps before leveling in runs linen_tce_17 and 18). The routed top's mean
  arrival at its own registers is 595.4 ps at SS and 380.8 ps at FF (run linen_tce_18's ECO, the
  flow's routed report); the interface notes give the figure at each corner of the signed-off run.
- OCV cost. Cells and nets are derated by 5% early and late, and the common part of two registers'
  clock paths cancels (clock reconvergence pessimism removal). A setup or hold check therefore
  loses about a tenth of the insertion below the point where the two clock paths part: a few
  picoseconds for two registers on one leaf (its wire and buffer), and up to about 0.10 × (595 -
  the port wire and entry buffer's share) for two registers whose paths part at the entry buffer,
  roughly 55 ps at SS and 35 ps at FF. Paths across a slice boundary part at a row driver at the
  latest, below which the slice's own tree alone costs 0.10 × 234.7 = 23.5 ps at SS. This is the
  price of the slice's deep tree, and the reason why the slice's port registers stand at its pins
  and every boundary path is a register-to-register hop.
- The tree builder never sees the slices' pins or the channel registers, because it would hang
  the slices on a macro tree of their own, timed without their internal delay, and would reach the
  channel registers through leaves about 80 ps late.
- The slice has ``clk_core`` alone, and every crossing lies in the spine. They are the commit and
  reload handshake, the counter snapshots and the reset synchronizers.
- Each slice gates its decoders, its input buffer slots and its realigner when idle, through
  ``tce_clock_gate`` around ``ICGx1_ASAP7_75t_R`` with ``scan_en`` as test enable. The enables are
  forced on during reset and while ``cfg_gating`` (CONTROL.GATING) is 0. The spine's clock is not
  gated.

Resets
------

Each raw reset passes a two-stage synchronizer (``tce_sync``, no reset on its flops) in its own
domain, so both assertion and release are synchronous. In shift and capture ``scan_mode`` selects
the raw reset instead. The port flops (``in_ready``, ``smem_valid`` and ``tile_valid`` on
``clk_core``, ``reg_ack`` on ``clk_reg``) clear at the first edge at which the synchronized reset
is low, and the logic behind them enters reset at least one cycle later. Their enables rise again
only once both stages of the reset pipeline are high, after the logic behind them has left reset.
No port therefore takes or offers a transfer while the logic behind it is in reset.

A core reset alone does the following.

- The synchronized reset is stretched to at least 16 cycles and sent through reset pipelines of
  equal depth to the spine's logic and to every slice (the slice's ``rst_core_n``), so the spine
  and the slices leave reset in the same cycle.
- Blocks in flight are lost, possibly after some of their words were written, and no tile status is
  given for them. The scoreboard, the counters and ERROR_LOG restart from zero.
- The register block and the pass-through bus keep running.
- After release the spine ignores slice returns and holds ``in_ready`` low until a release counter
  has covered the slice pipeline, the committed set has been reloaded from the register block and
  ``smem_empty`` has been seen high on all four groups.
- Credits are ignored until that moment, when the credit counters load SMEM_CREDITS. Words sent
  before the reset may still sit in the write queues, and counting their credits on top of a full
  counter would let the engine overfill a queue.
- If the register block is in reset, the reload waits for it. A commit in progress uses the same
  handshake as the reload, so the reload completes it.

A register reset alone does the following.

- The working and committed copies return to their defaults, and an access in progress is aborted
  without ``reg_ack``.
- The core keeps its set, and traffic goes on. A commit in progress drops its request before the
  held set changes, so the core never takes a mixed set.
- Only a core reset reloads the set. A core reset after a register reset loads the defaults unless
  a commit has been made since.

Error cases
-----------

====  ================================================================  ==============
code  failing case                                                      format
====  ================================================================  ==============
1     beat count differs from floor(length/32) + 1                      any
2     16 planes set, or length differs from 1 + 8 × popcount(mask)      bit-plane
3     reserved code ``1, 1`` (revision A)                                zero-run
4     a token would pass 64 values                                      zero-run
5     a token does not fit in the (length + 1) × 8 payload bits         zero-run
6     length other than 127 (raw) or 1 (constant)                       raw, constant
====  ================================================================  ==============

- The first error found wins. The beat count is checked first, then the format's own checks.
- Zero-run tokens are checked in payload order. Within one token the reserved code comes first
  (when both code bits lie inside the payload), then the payload bound, then the value count. In
  revision B an escape is checked against the payload bound for all its 8 bits first, then against
  the value count.
- Overruns (codes 4 and 5) are errors in both revisions.
- Beats beyond the fourth are accepted and dropped, and the slice's beat counter saturates.
- A block with an error writes nothing and is reported in order with ``tile_error`` = 1.

Test structures
---------------

Every flop except the synchronizers' is a scan flop.

======  ======  =========  ======================  ========================
level   chains  clock      flops per chain         top ports
======  ======  =========  ======================  ========================
slice   4       clk_core   1,607 and 1,608         ``scan_in[4s+c]``
spine   6       clk_core   about 1,300             ``scan_in[37:32]``
spine   1       clk_reg    the register block      ``scan_in[38]``
======  ======  =========  ======================  ========================

- Every chain has its own ``scan_in`` and ``scan_out`` pair, with the same numbering.
- No chain crosses a clock domain or a slice boundary, and none ends on a synchronizer's first
  stage. Slice chains connect port to port through the spine.
- ``scan_out`` is tied to 0 in the RTL, and the flow inserts and stitches the chains.
- Shift runs at 100 MHz, so the slice's chains of 1,608 flops load in 16 us.

Sizes and margins
-----------------

Slice
~~~~~

The 22,000 cells of a slice (about 4,300 flops) take about 2,900 um2 and its two SRAMs
2 × 16.72 × 42 um = 1,404 um2, which is 4,304 um2 in all. Utilization counts cells and macros over the core
area, so 48% gives a core of 8,970 um2, about 95 × 95 um. The SRAM stack is 16.72 um wide and 84 um
tall, which fits the 95 um edge with room for its halo. Cells then fill about 38% of the area left
for logic.

The first synthesis gave 41,753 cells and 6,491 flops (5,011 um2 of cells, 6,415 um2 with the
SRAMs), so the slice is placed on a core of 115.7 × 116.1 um (die 117.8 × 118.3 um) at the same 48%.
Every ASAP7 scan flop has an inverted output only, which brings about one inverter per flop, and the
plan's count left out the 323 boundary input registers, the 1,344 bits of staging records and the
realigner's 384 row register bits.

Spine width
~~~~~~~~~~~

At a horizontal cut in the middle of the spine, about 1,460 bits run north-south: 520 of the
pass-through bus, 300 of ingress beats and stamps, and 640 of the four crossbar row buses with
their grants. The vertical layers in the technology LEF are M5 at a 0.048 um pitch and M7 at 0.064
um. M3 (0.036 um) is left to the spine's own cells. We count 70% of the M5 and M7 tracks for long
buses, the rest going to the grid and to local routes.

=====  ========  ==============  ====================
layer  pitch     tracks per um   usable tracks per um
=====  ========  ==============  ====================
M5     0.048 um  20.8            14.6
M7     0.064 um  15.6            10.9
sum                              25.5
=====  ========  ==============  ====================

All 1,460 bits would need 57 um. Ingress and crossbar alone need 37 um. We first set the spine to
56 um and expected part of the pass-through bus to run on M7 over the inner edges of the slices.
Global routing did not use that room. It sent the north bank group's words over the outer half of
the east slices instead, from their registers in the middle of the spine, and kept 12,010 tracks
of overflow there (run linen_tce_06).

Each bank group's gathered register now stands in the spine at the height of its mouth, so its
148 bits run north-south inside the spine and turn east in their own channel. At the busiest cut
this adds the 300 bits of the two end groups, about 1,760 in all, which need 69 um. The spine is
70 um (``TOP_SPINE_WIDTH``), and with the real slice of 117.8 × 118.3 um the die is 305.7 ×
531.9 um. The channels stay at 11.7 to 11.9 um.

Channels
~~~~~~~~

A 12 um channel holds 250 M4 tracks (0.048 um pitch) and 187 M6 tracks (0.064 um), of which we
count 70%, or 306 tracks. M2 is left to the cells at the mouths.

=================================================  =======  =============
channel                                            signals  use of tracks
=================================================  =======  =============
one bank group and one slice's scan ports          159      52%
ingress half and one slice's scan ports            155      51%
west middle (register port, clocks, resets, scan)  96       31%
east middle (tile status, scan outputs)            41       13%
=================================================  =======  =============

Ports
~~~~~

Each budget is the delay outside the port, measured from the mean clock arrival at the registers
with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. The inside share is the period less the budget
and the 27 ps setup uncertainty.

==================  =======  ======  ============
interface           period   budget  inside
==================  =======  ======  ============
ingress             909 ps   450 ps  432 ps
shared memory       909 ps   400 ps  482 ps
tile status         909 ps   350 ps  532 ps
pass-through        909 ps   320 ps  562 ps
register port       5 ns     2 ns    2,973 ps
scan                10 ns    3 ns    6,973 ps
==================  =======  ======  ============

Every port register stands at its mouth, so the inside paths are a few micrometres of wire. The
pass-through runs of about 110 um fit well inside 562 ps.

Slice boundary
~~~~~~~~~~~~~~

Every slice signal is registered on both sides of the boundary. The budgets below are the external
delays with which the slice is timed alone.

- Maximum. The slice's own flops stand at its pins, so most of the cycle goes to the spine's side,
  whose flop drives through the channel. The slice is timed with 60% of the period outside its
  inputs (545 ps) and 55% outside its outputs (500 ps).
- Minimum input. A spine scan flop's output comes at least 45 ps after its clock at the fast corner
  (measured 44.8 ps, early-derated). With the two sides within 20 ps an input arrives no earlier
  than 25 ps after the mean, so a minimum input delay of 10 ps keeps 15 ps of hold.
- Minimum output. A spine flop that captures a slice output needs about 3 ps of hold at the fast
  corner (measured 1.2 to 2.7 ps) and may be clocked 20 ps late. A minimum output delay of -40 ps
  keeps 25 ps.

A hold repair that meets these budgets at each level keeps at least 10 ps of hold across the
boundary, and the flat timing of the whole block checks it.

The slice's timing views give one clock-to-output arc a pin. Written by OpenSTA's
``write_timing_model``, that arc is the latest path to the pin at every corner, so the top would
read hold out of a slice too well: flat timing of run linen_tce_17's routed top found hold -14.3
ps at FF out of the slices, which the top's own timing through the views had passed. The fast and
typical views are therefore the hold views: each output's arcs there are moved to its earliest
path (by 6.9 to 13.1 ps at FF and 8.7 to 17.4 ps at TT, run linen_tce_19's views of slice
tce_slice_07), and the slow view keeps the latest path for setup. Setup at FF and TT on paths out of
a slice then reads those paths early; flat timing times setup at FF on the two netlists.

On the routed slice (run tce_slice_06, extracted parasitics, no driver on the clock port) the
mean clock arrival at the registers is 234.6 ps at SS, 148.6 ps at FF and 179.5 ps at TT. These
are the figures that the views publish and the top balances to. The slice meets these budgets at
sign-off in every mode, with its port registers within 16.4 ps of the mean. The boundary as a
whole is checked by flat timing, which waits on the routed top.

IR drop
~~~~~~~

Static IR drop is held within 3% of the supply on each rail. Drops at the two levels add, so the
slice keeps 1% inside its own grid and the top grid 2% from its pins to the slice pins. Each SRAM
counts 4 mW, which is 8 mW per slice at the slice's far edge and 64 mW for the block. The slice's
M6 straps meet the top's M7 straps over the slices.

Supply sources. The block is fed from bumps above it, VDD and VSS each on a 50 um grid, the two
grids 25 um apart in both directions: 66 bumps per rail over the 305.7 x 531.9 um die. Each bump's
16 um pad lands on the M9 strap under it, so the drop analysis takes it as three points on that
strap, 6 um apart (the ``[power]`` sources of the sign-off configuration). The figures that set
the grid are these:

- Power 251.3 mW in ``func`` at the workload's activity (sign-off power check, run
  linen_tce_10), of which the eight slices take 25.6 mW each (204.7 mW, the 64 mW of SRAM
  included) and the spine the rest. At 0.7 V that is 359 mA per rail, 5.4 mA per bump on average.
- The top's share, 2% of 0.7 V, is 14 mV from a bump to any cell or slice pin. At 5.4 mA per
  bump the path from a bump to the farthest point that it feeds, 25 um away along M9 and M8,
  must stay under about 2.6 ohm on average, and local crowding must keep well under that.
- M8 and M9 carry no signals at the top, so they are the grid's and can be dense and wide. M7 is
  shared with the signal routing, which used 10.7% of it in run linen_tce_10.

What was measured on the routed database of run linen_tce_10 (sign-off ir check, grid rebuilt
above M7 on the same placement and routing):

=======================================================  ========  ========
Grid                                                     VDD       VSS
=======================================================  ========  ========
M7 0.544 um / 10.24 um, M8 1.6 um / 21.6 um, M9 1.6 um    2.97%     3.53%
M8 every 10.8 um                                          2.17%     2.36%
M8 every 10.8 um, M9 4.0 um on the bump straps            2.03%     1.86%
M8 every 10.8 um, M9 8.0 um                               1.99%     1.60%
M8 every 7.2 um, M9 8.0 um centred on the bumps           1.96%     1.42%
M8 every 7.2 um, three 2.0 um M9 straps per bump column   2.07%     1.69%
=======================================================  ========  ========

At the slices' pins the VDD drop fell from 17 to 21 mV to 12 to 13 mV with the denser M8, and to
9 to 11 mV with the wider M9 as well. What remains is local: 14.2 mV, and 13.7 mV on the last
grid, at the spine's east edge, where its big clock buffers stand and the M1/M2 rails reach M7
only every 10.24 um. The 8.0 um M9 straps break the kit's deck, which allows M9 2.0 um at most
(M9.W.5), so the flow's grid has three 2.0 um straps for each bump column (the last row), and
new runs have M7 straps every 5.12 um as well (another 11% of M7's width) for the local drop,
which is not measured yet. The ECO stage, and ``make top-regrid`` on a finished database,
rebuild M8 and M9 on a routed database whose M7 they keep.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 25% of the cells are SLVT, at each level and for the whole block. Synthesis maps to RVT,
and repair may use SLVT where timing needs it, mainly on the pointer loop and the staging read
path. The count is checked after each stage.
