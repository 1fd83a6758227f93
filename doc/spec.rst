Edisto-SR specification
=======================

Edisto-SR doubles the resolution of the thermal camera's luma image with anchored
regression. It takes a 320x240 frame after AGC and produces the detail of a 640x480
frame, which the downstream scaler adds to its own bicubic image. For every input
pixel we take the 3x3 neighbourhood, decide whether the patch is flat, project a
textured patch to eight signed 8-bit features, find the dictionary anchor with the
largest absolute correlation, and multiply the features by that anchor's 16x8
coefficient matrix to get a 4x4 patch of detail. Overlapping patches are summed, so
that each output pixel is the sum of four patches. Flat patches skip the search and
the regression and contribute zero. Software can limit the detail with the register
``DETAIL_LIMIT``, and every output sample is then clamped to that limit.

The block is one hard macro, ``edisto_sr``, laid out flat on IHP SG13G2. It runs at
125 MHz (``core_clk`` 8.0 ns) at the slow corner (1.08 V, 125 C), fast enough for 25
frames/s. This is release 3.2, built at the level ``edisto_sr_125_two_bank``. It keeps
release 2.1's function, clocks, ports and register map, with two faults at the frame
boundary mended (Overlap-add, Frame geometry), and stores the regression coefficients in
two 2048x64 SRAM banks instead of four 1024x64 banks. Release 3.0's first synthesis
gives 32,070 cells, six of them single-port SRAMs (commit 5f2ff61), and the layout fits
a die of 2,998,278 um2 (Floorplan).

The requirements name four 1024x64 banks and eight SRAMs, and release 3.0 departs from
them on purpose. The two larger banks take 72,518 um2 less than the four smaller ones,
the regression needs two slices instead of four, and the block fits a die of under
3,000,000 um2 (Design review, section Review of the revision for release 3.0, finding
D5). The releases up to 2.1 keep the requirements' memories and rebuild from their own
commits, release 2.1 from 67b4cab, release 2.0 from 830a493 and release 1.4, the same
function at 106 MHz, from 9028567. The port-level behaviour, the register map and
every case where two requests meet are given in Edisto-SR interface
(``doc/interface.rst``).

Data flow
---------

Pixels arrive in raster order on the west edge and detail leaves on the east edge.
Units hand their results on through valid/ready handshakes, so back-pressure from the
detail port reaches the pixel port and nothing is dropped while the engine is
enabled.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - SRAM
     - Work per patch
   * - Line buffer
     - ``edisto_linebuf``
     - 512x16
     - One read and one write per pixel, the 3x3 window with border replication
   * - Feature unit
     - ``edisto_feature``
     - 64x64
     - Eight gradients and the flat flag, then eight features in eight cycles
   * - Record queue
     - ``edisto_order``
     - none
     - One flat or textured record per patch, in raster order
   * - Anchor search
     - ``edisto_search``, ``edisto_search_lane``
     - 256x64
     - A group of up to LANES textured patches against 256 anchors
   * - Regression
     - ``edisto_regress``, ``edisto_regress_slice``
     - 2 x 2048x64
     - 16 cycles per textured patch, half a patch row every other cycle
   * - Overlap-add
     - ``edisto_overlap``
     - 1024x32
     - Sums four patches per output pixel, clamps the detail and orders the output rows
   * - Configuration
     - ``edisto_axil``, ``edisto_regs``
     - none
     - AXI4-Lite slave, registers and the table port

Line buffer
~~~~~~~~~~~

The SRAM holds the two previous rows, one column per word. Each pixel costs one read
of its column and one write, and completes the window of the pixel one row up and one
column to the left. The window therefore lags the input by one row and one column.
After the last pixel of a row the line buffer makes the right-border window itself.
After the last pixel of a frame it makes the whole bottom row of windows in a
separate pass, with its own column counter and its own copy of the frame's geometry.
During that pass it already accepts the next frame's first row, writing each new
pixel into a column that the pass has read. The pass needs 64 cycles a window in an
all-textured scene and at 25 frames/s the sensor delivers a pixel every 65.1 cycles, so
the pass stays ahead. The margin is only 1.1 cycles a pixel (Throughput and sizing).
The overlap-add ends a frame in the pass of its last patch row, so nothing else waits
at the boundary, and the AGC is not stalled there. Every input pixel gets exactly one
window, in raster order.

Feature unit
~~~~~~~~~~~~

The flat flag is computed from the window register a cycle before the gradient
registers would load. A flat patch never loads them, so the projection multipliers
hold still. This is the precomputation scheme of the reference on
precomputation-based sequential logic optimization for low power (its section on the
basic precomputation architecture), with the flat test as the predicate and the
gradient registers as the held inputs. A textured patch takes eight reads of the
projection SRAM, one feature per cycle, through eight multipliers. The sums of product
pairs are registered ahead of the rest of the adder tree, which also adds the rounding
constant, so no incrementer follows it.

Record queue and groups
~~~~~~~~~~~~~~~~~~~~~~~

Every patch leaves a record (flat or textured, with its row and frame marks) in a
32-entry queue in raster order, and a textured patch's features go to the search.
Textured patches are collected into groups of LANES. A group starts when it is full,
at the end of a row, or when the record queue cannot take another record. The last
rule means that the pixel port can never wait on a group that is itself waiting for
pixels.

Anchor search
~~~~~~~~~~~~~

The search streams the dictionary once per group, one 64-bit anchor per cycle, and
every lane correlates its own features with it. The anchor word is registered once
for each lane straight from the dictionary's pins, with each copy placed in its lane's
strip, so each copy drives only its own lane's eight multipliers. The dictionary's
one-cycle read still reaches the farthest copy at 8.0 ns (Read timing), so the word has
a single register stage. The lane pipeline is anchor register, products, adder tree,
and compare-and-keep. The compare-and-keep takes the magnitude of the signed correlation and
compares it with the best score in one cycle, with a strict greater-than, so that ties
keep the lower index. Lanes without a patch in a partial
group are clock-gated for the whole group, with their gate enables computed a cycle
early. The next group's features load into a second buffer while a group runs, so
groups follow each other every 256 cycles.

At a group's last compare-and-keep, each lane's winning index is copied into a
register of the regression, because the next group's first compare follows one cycle
later. The group's feature buffer goes back to the loader only after the regression's
last product, about 73 cycles after the last anchor read at LANES = 4
(about 9 + 16 x LANES, 41 in release 2.1). The loader then still has about 183 cycles to
fill it before the next group starts.

Regression and patch buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficients lie in two 2048x64 banks, each with its own slice of eight multipliers
placed at its pin edge. Bank b holds patch columns 2b and 2b + 1, and column c of anchor
a, patch row r, lies in bank c / 2 at word 8a + 2r + (c mod 2). Both banks are read
together at the same word, so one read gives columns h and 2 + h of a row, and a row
takes two reads, first h = 0 and then h = 1:

.. list-table::
   :header-rows: 1

   * - Patch column
     - Bank
     - Word
     - Read of the row
   * - 0
     - 0
     - 8a + 2r
     - first
   * - 1
     - 0
     - 8a + 2r + 1
     - second
   * - 2
     - 1
     - 8a + 2r
     - first
   * - 3
     - 1
     - 8a + 2r + 1
     - second

For example, row 2 of anchor 5 reads word 44 of both banks for columns 0 and 2, and then
word 45 for columns 1 and 3.

A bank read takes two cycles (Read timing), so the regression asks for half a row every
other cycle. A read is asked for only while the address stage is empty, and its tags
(lane, row and half) then pass through a macro stage and a data stage, at whose end the
wrapper captures the word. The lane's features load at that same edge with the lane's
first read. A row thus takes four cycles, a patch 16 and a group of four lanes 64, twice
as long as in release 2.1.

Each slice multiplies its word by the lane's features and rounds the sum to a 15-bit
sample. The samples of a row's first read (columns 0 and 2) wait in a 30-bit staging
register, ``stage_samples``, which loads only with a first read. The second read
completes the row, and the 60-bit row (column c at bits 15c) enters the patch buffer
entry of its lane and row, which loads only with a second read. Neither register can be
seen at the ports when it loads at the wrong read, so the probe bench checks both loads
(``tb/README.rst``, section Probe bench).

The first bank read still follows the group's last anchor read by seven cycles (the plan
allows eight). The group's 32 reads are two cycles apart, and the last product and
``grp_release`` come about 73 cycles after the last anchor read (41 in release 2.1).
That leaves the loader about 183 of the 256 cycles of a group to fill the returned
feature buffer, so groups still start every 256 cycles, and the bench reads 64.00 cycles
a pixel on the workload at 8.0 ns.

The group's patches go into a patch buffer of LANES patches. If the previous group's
patches are still there, the search holds before its last anchor read, so the
eight-cycle rule holds under back-pressure too. Both rules are RTL assertions: one
counts the cycles from the last anchor read to the first matrix read, the other fires
if a feature buffer is written while the regression holds it.

Software still sees the table of release 2.1. The regression table lies at 0x8000 to
0xFFFF with the patch column in address bits 14 to 13 and the word, 4a + r, in bits 12
to 3. A table access to column c goes to bank c / 2 at word {word, c mod 2}, and a
write changes only that bank. A table read returns the bank's word in the places of
both of its columns, and ``edisto_regs`` picks the column that was asked for. Table
reads of the banks use the same wrappers, so ``edisto_regs`` waits five core cycles for
the read-data register instead of four. The wait is the same for every table, the
projection and the dictionary included. With four cycles the ``tables`` run read the
previous word in 192 places (release 2.0).

Overlap-add
~~~~~~~~~~~

The overlap-add takes records in raster order, reading a flat record as a patch of
zeros and a textured record as the next patch from the patch buffer. Horizontal
overlap is summed in registers. The lower two output rows of each patch row wait in
the 1024x32 SRAM as partial sums for the next patch row. Two finished pixels a cycle
are rounded, saturated and clamped to the frame's limit, and the packer writes them four
to a word. The finished row pair also passes through that SRAM, because output leaves
one row at a time.

The pass of the last patch row H - 1 also makes output row 2H - 1, which sums that
patch row at r = 2 twice (Output geometry), from the same column sums. It packs three
pixels a column into three rows of the ring and writes no partial sums, since no patch
row follows. The writer is then done with the frame and takes the next frame's first
record once those words are written. A pass over three rows keeps two rows of ring
space free for its second and third rows, where a pass over two rows keeps one. At
WIDTH 320 the last pass therefore waits when more than 64 words are unread, and the
output stage reads a word every two cycles.

SRAM schedule
~~~~~~~~~~~~~

The 1024x32 SRAM reads over two cycles, as the banks do. The unit registers a granted
address at the end of the grant's cycle, the macro reads at the next edge and rests at
the edge after, and the wrapper captures the word at the third edge. A word read in
cycle k is therefore used in cycle k + 4. Nothing is granted in the cycle after a read,
so a read holds the port for two cycles and a write for one.

The writer and the output stage take turns at the port. The turn passes to the writer
after a ring read and to the output stage after a write, and either side takes a cycle
that the other leaves. After a stored read the writer keeps the turn. The partial-sum
write of the previous column, which may wait behind that read, then goes two cycles
after it, because partial sums outrank detail words, and it has drained before the
read's sums come back. The turn is a register on the unit's clock. Release 1.4 gave even
cycles to the output stage and odd ones to the writer with a free-running slot phase,
which is gone.

In a pass over two rows each patch needs six accesses in nine port cycles:

.. list-table::
   :header-rows: 1

   * - Access
     - Accesses a patch
     - Port cycles a patch
   * - Stored read of a column's partial sums
     - 2
     - 4
   * - Partial-sum write
     - 2
     - 2
   * - Detail word write (one for each row every two patches)
     - 1
     - 1
   * - Ring read by the output stage
     - 1
     - 2
   * - Total
     - 6
     - 9

The workload measures exactly 6.00 accesses a patch, with one-cycle and with two-cycle
reads. While its records wait, a column with a stored read takes four cycles: the read,
the macro's rest, the partial-sum write of the column before, and one free cycle. A
column that completes a word leaves two detail words to write, and the next read waits
for them. That column takes five cycles, or eight when the output stage reads the new
word in between. Two patches thus take 17 to 20 cycles, 8.5 to 10 cycles a patch
against the 64 of the anchor search. A column of the first pass reads nothing and takes
two cycles.

In the last pass a column that completes a word leaves three detail words, which are
written in row order. The next column that completes a word does not step while the
third row's word of the column before is pending, and the cycle in which that word is
written still counts as pending. The first and second rows' words need only be written
by the end of the cycle in which the column steps. Since the third word goes last, all
three holds are free when the column steps.

The output stage holds four words. A word reaches the queue four cycles after its read
and its two beats leave in the next two cycles, so its place comes back seven cycles
after the read, and four places let the stage read every other cycle. The detail port
can therefore send one beat every cycle while the writer leaves the SRAM alone (512 in a
row on the ``frames`` run). When ``WIDTH`` is odd, a row can start one cycle late. While
the writer works, at most five cycles pass between two ring reads (a ring read, a stored
read and one write). With ``det_tready`` high and words in the ring, the port then sends
at least two beats every five cycles, and two every three while the writer only writes
detail words. In release 1.4 a beat could leave every cycle whatever the writer did.

Frame geometry
~~~~~~~~~~~~~~

``WIDTH``, ``HEIGHT``, ``FLAT_THRESHOLD`` and ``DETAIL_LIMIT`` are sampled when a
frame's first pixel is taken. Each entry of the line buffer's input queue keeps the four
registers as they were when its pixel entered the queue, in the cycle after the pixel is
accepted, and a frame copies those of its first pixel when that pixel leaves the queue.
The first pixel can wait in the queue behind the bottom-row pass while a later pixel
arrives, with or without ``pix_tuser``, after a register write. The sampled copy then
travels with the frame. Each unit loads its
own copy when that frame's first record reaches it, so a frame still draining keeps its
own size while the next one starts. A frame runs by count. Once it has ended by count,
pixels are discarded until the next ``pix_tuser``, so a malformed frame costs at most
one frame.

Detail limit
~~~~~~~~~~~~

Regression detail can overshoot at the edge of a hot object, where a thermal image
steps by a large part of its range, and the scaler would then draw a halo around the
object. Software can hold the detail down with ``DETAIL_LIMIT``. Every detail sample of
a frame is clamped to -L..+L with the limit L that the frame sampled, from 0 to 128. At
the reset value 128 no sample changes, so the detail is that of the engine without a
limit, bit for bit. The rule itself is given under Arithmetic.

``edisto_regs`` holds the register as ``limit_code``, which is L with bit 7 inverted, so
that the reset value 128 is stored as all zeros. The register has a leaf clock gate of
its own, ``u_limit_gate`` (an ``edisto_clock_gate``), and a register behind its own gate
gets no clock edge while the reset is low from time zero. A two-state simulator would
then leave its flops at 0, and L stored as it is would start at 0 instead of 128. The
gate is enabled by the decoded write, that is a register write at index 7 with
``cfg_wstrb[0]`` set. The register cannot share the enable of another register, because
each register loads the write data under an enable decoded for its own index. Widening
one of them to 0x001C would load that register too, and a write of 0x40 to
``DETAIL_LIMIT`` would then also set ``WIDTH`` to 64.

L travels with the frame's geometry. Each copy loads with the width and height beside
it, so a frame still draining keeps its own limit while the next one starts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Register
     - Flops
   * - Registers
     - ``limit_code``
     - 8
   * - Line buffer
     - Bits 7 to 0 of the four input queue entries' registers, ``frame_limit`` and
       ``out_limit``
     - 48
   * - Feature unit
     - ``frame_limit``
     - 8
   * - Record queue
     - Bits 24 to 17 of both geometry entries
     - 16
   * - Overlap-add
     - ``limit``, the writer's copy, loaded when the writer starts a frame, and
       ``combine_limit``, the combine stage's copy, loaded with each column
     - 16
   * - Total
     -
     - 96

In the record queue L has a field of its own, bits 24 to 17, above width (bits 8 to 0)
and height (bits 16 to 9). All 96 flops sit behind leaf gates.

The clamp sits at the overlap-add's packer, after the saturation of the output pixels.
The saturated pixels, ``first_pixel``, ``second_pixel`` and ``third_pixel``, pass
through the clamps ``u_first_clamp``, ``u_second_clamp`` and ``u_third_clamp``
(``edisto_detail_clamp``), and the packer takes their outputs. All three clamps read the
combine stage's copy of L, ``combine_limit``, which that stage takes from the writer's
copy with each column, as it takes the column's other fields. Nothing else reads the
writer's copy. The writer starts a frame only once the combine stage is empty and the
last pass's words are written, so the combine stage's copy always holds the L of the
frame whose pixels it clamps, and both copies are equal while a column is combined. We
keep the second copy anyway, because with the clamps on the writer's copy the sign-off's
mutant check could not decide a lost reset of that register.

At the detail port a clamp would be wrong, because the output stage there can still be
sending frame N's last rows when the writer starts frame N + 1, so a clamp at the port
with the writer's copy would limit them with frame N + 1's L. The port would also need
four clamps a cycle, where the packer needs at most three. The packer's path starts at the
capture register of the ``u_overlap_ram`` wrapper and has a full cycle, unlike the macro
read path budgeted under Read timing. Release 1.2 added the limit as a functional ECO on
release 1.1's routed layout, where the slack of this path put the clamp at the packer
(run e11, "Release 1.2 as a functional ECO").

Disable
~~~~~~~

Clearing ``CTRL.ENABLE`` aborts the frame. Pixels are then accepted and discarded, and
the collecting group, the record queue, the feature and patch buffers and the
overlap-add are flushed. The detail stream stops after the beat in flight, and the
next frame opens with ``det_tuser``. The engine is idle once the flush is done, and
only then are table accesses allowed.

Arithmetic
----------

The reference model in ``model/edisto_model.py`` fixes every bit, and this section
states its rules once. Rounding is to nearest with ties toward plus infinity:
``round(v, s) = (v + 2^(s-1)) >> s`` with an arithmetic shift. ``sat8`` clamps to
-128..127.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - Pixel
     - unsigned 8
     - Outside the image a pixel takes the value of the nearest pixel inside
   * - Gradient g0 to g7
     - signed 10
     - Exact differences at the window centre, below
   * - Activity
     - unsigned 10
     - \|g0\| + \|g1\| + \|g2\| + \|g3\|
   * - Flat flag
     - 1 bit
     - Activity < ``FLAT_THRESHOLD``
   * - Projection coefficient P[k][j]
     - signed 8
     - Projection SRAM word k (0 to 7), byte j
   * - Feature f[k]
     - signed 8
     - sat8(round(sum over j of P[k][j] g[j], 7))
   * - Correlation c[a]
     - signed 19
     - Exact sum over k of D[a][k] f[k]
   * - Score
     - unsigned 18
     - \|c[a]\|. The largest wins, ties to the lower anchor index
   * - Regression coefficient R[a][r][c][k]
     - signed 8
     - Regression table column c, word 4a + r, byte k (bank c / 2, word
       8a + 2r + (c mod 2))
   * - Patch sample S[r][c]
     - signed 15
     - round(sum over k of R[a][r][c][k] f[k], 4)
   * - Partial sum
     - signed 16
     - Exact sum of two horizontally adjacent samples
   * - Detail
     - signed 8
     - sat8(round(sum of four samples, 5))
   * - Limited detail
     - signed 8
     - Detail clamped to -L..+L, below

Byte k of a 64-bit table word is bits 8k+7 to 8k. With the window q[i][j] (row i and
column j of the 3x3 neighbourhood, i = 0 at the top), the gradients are:

.. list-table::
   :header-rows: 1

   * - Gradient
     - Definition
   * - g0 (horizontal)
     - q[1][2] - q[1][0]
   * - g1 (vertical)
     - q[2][1] - q[0][1]
   * - g2 (diagonal)
     - q[2][2] - q[0][0]
   * - g3 (anti-diagonal)
     - q[2][0] - q[0][2]
   * - g4
     - q[1][0] - 2 q[1][1] + q[1][2]
   * - g5
     - q[0][1] - 2 q[1][1] + q[2][1]
   * - g6
     - q[0][0] - 2 q[1][1] + q[2][2]
   * - g7
     - q[0][2] - 2 q[1][1] + q[2][0]

The feature shift of 2^7 is fixed. It maps the largest first-order response of a
typical projection row (a coefficient of about 64 against a gradient of about 255)
near the top of the feature's range.

Rounding of patch samples
~~~~~~~~~~~~~~~~~~~~~~~~~

Each patch sample is rounded by 2^4 before the overlap-add. This is an architectural
rule of its own, beside the two roundings that the requirements state, and the model
carries it. We need it because each word of the 1024x32 SRAM holds the partial sums of
two rows for one column at 16 bits each. Exact two-patch sums would need 20 bits, so
800 words of partial sums, which leaves room for only one output row, and the engine
would then stall behind a scaler that takes detail at its pixel rate. Rounding by 2^4
keeps the error under 1/16 of an output step. A regression sum cannot exceed
8 x 128 x 128 = 131,072 in magnitude, so a sample cannot exceed 8,192 and never
saturates. For example, four regression sums of 56 give samples of 4, a sum of 16 and a
detail of round(16, 5) = 1, where a single rounding of 224 by 2^9 would give 0.

Clamp to the detail limit
~~~~~~~~~~~~~~~~~~~~~~~~~

Each detail d, after its rounding by 2^5 and its saturation, is clamped with the frame's
limit L (0 to 128) from ``DETAIL_LIMIT``. The compare is made in 9 bits, with d
sign-extended and L zero-extended, and selects one of three results:

.. list-table::
   :header-rows: 1

   * - Condition
     - Limited detail
   * - d > L
     - +L
   * - d < -L
     - -L
   * - otherwise
     - d

An 8-bit compare would read L = 128 as -128, or would have to be unsigned, and either
way nearly every sample would come out -128. A saturated detail lies in -128..127, so at
L = 128 neither d > L nor d < -L can hold and every detail passes unchanged. The +L
result is therefore taken only for L up to 127, and both +L and -L fit the 8-bit output.
L = 0 makes every detail 0. For example, with L = 20 the details -37, 5 and 90 become
-20, 5 and 20, and with L = 128 a detail of -128 stays -128. The model carries the clamp.

Output geometry
~~~~~~~~~~~~~~~

The patch of input pixel (y, x) covers output rows 2y - 1 to 2y + 2 and columns
2x - 1 to 2x + 2, with its sample S[r][c] at row 2y - 1 + r and column 2x - 1 + c.
Output pixel (2y + dy, 2x + dx) is therefore covered by four patches:

.. list-table::
   :header-rows: 1

   * - Offset
     - Patch rows (row, r)
     - Patch columns (column, c)
   * - dy = 0 or dx = 0
     - (y - 1, 3) and (y, 1)
     - (x - 1, 3) and (x, 1)
   * - dy = 1 or dx = 1
     - (y, 2) and (y + 1, 0)
     - (x, 2) and (x + 1, 0)

A patch position outside the image takes the patch of the nearest position inside,
sampled at the same output pixel. Output row 0 thus sums patch row 0 at r = 1 twice,
and output row 2H - 1 sums patch row H - 1 at r = 2 twice. Columns follow the same
rule. A border pixel still sums four samples.

The output leaves in rows 0 to 2H - 1, W beats a row. Beat m of a row carries output
pixel 2m in ``det_tdata[7:0]`` and 2m + 1 in ``det_tdata[15:8]``.

Memories
--------

Every SRAM sits in its own wrapper. The read data is captured in a register inside the
wrapper, with no logic between the macro pin and that register. Wrappers tie
``A_DLY`` high and the BIST inputs low, and the macro's enable is low whenever it is
neither read nor written.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Use
   * - ``u_linebuf_ram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - The two previous rows, one column a word
     - Every pixel
   * - ``u_proj_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Projection matrix in words 0 to 7
     - Eight reads per textured patch
   * - ``u_dict_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 anchors of eight signed 8-bit values
     - Every cycle of a search
   * - ``u_bank0_ram``, ``u_bank1_ram``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - Regression coefficients, bank b holds patch columns 2b and 2b + 1
     - Eight reads per textured patch
   * - ``u_overlap_ram``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - Partial sums in words 0 to 639, output rows from word 640
     - Six accesses per patch

A 2048x64 bank is 784.48 x 626.70 um (491,633 um2). The two banks take 983,267 um2
against 1,055,785 um2 for release 2.1's four 1024x64 banks, and the six macros together
take 1,312,429 um2.

The 384 words from 640 up hold 1,536 detail bytes, which is more than one finished row
pair (two rows of 640 bytes, 320 words). The projection, dictionary and coefficient
tables are loaded over AXI4-Lite 32 bits at a time through the SRAM bit mask, only
while the engine is disabled and idle.

Read timing
~~~~~~~~~~~

An owner registers the address and enable at one edge and the macro is clocked at the
next. A one-cycle read's clock-to-data, plus its wire to the capture register, must fit
in the period less 0.3 ns of setup uncertainty, about 0.4 ns of OCV on the access and
the two clocks, and the 0.34 ns setup of the scan flop. At 8.0 ns that leaves about
6.96 ns, against the macros' clock-to-data at the slow corner (the Liberty's range over
slew and load):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to data, ns
     - Left for the wire at 8.0 ns, ns
     - Read
   * - 2048x64 (banks 0 and 1)
     - 8.88 to 9.29
     - none (-1.9 to -2.3)
     - Two cycles
   * - 1024x32 (overlap-add)
     - 7.25 to 7.58
     - none (-0.3 to -0.6)
     - Two cycles
   * - 512x16 (line buffer)
     - 6.25 to 6.56
     - 0.4 to 0.7
     - One cycle
   * - 256x64 (dictionary), 64x64 (projection)
     - 5.15 to 5.46
     - 1.5 to 1.8
     - One cycle

The two banks and the overlap macro therefore read over two cycles. At 16.0 ns a bank
read leaves about 5.7 ns for the wire to its capture register, and the overlap macro's
about 7.4 ns. A read made at edge n is captured at edge n + 2. The wrapper holds
``A_MEN`` low at edge n + 1 whatever its owner asks, so the macro is not clocked there
and ``A_DOUT`` keeps the word, which it holds only until the next access. Two strobe
flops follow the read, and the second enables the capture register's gate at edge n + 2.
The owner must not ask for an access in the cycle after a read, and the wrapper carries
an assertion on that. Each bank is therefore read at most every other cycle, and so is
the overlap macro.

The constraints time the data pins of these macros as a multicycle path of two cycles
for setup, with hold checked at the launching edge as for a one-cycle path
(``constraints/common.sdc``), so a new access at the capture edge must still not race
the capture. The constraints name the two macro kinds exactly,
RM_IHPSG13_1P_2048x64_c2_bm_bist and RM_IHPSG13_1P_1024x32_c2_bm_bist. Releases 2.0 and
2.1 selected them by the pattern ``RM_IHPSG13_1P_1024x*``, which no longer matches the
banks and still matches the overlap macro, so the constraints would read without a
warning and time the banks in one cycle, about 2 ns short. ``make two-cycle-paths``
(``checks/two_cycle_paths.tcl``) therefore reads the placed database and requires every
``A_DOUT`` bit of both banks and the overlap macro to reach its capture register at the
second edge. In run t01 it finds 64 capture registers on each bank and 32 on the overlap
macro, with a required time of at least 15.37 ns at 8.0 ns. ``make two-cycle-paths-bad``
runs it with the 1024-word pattern and passes only if the check fails on bank 0, which
is then captured at the first edge (7.37 ns required). Both targets are in CI, and
``make signoff`` runs the first.

Neither the timer nor the bench can see a capture made one edge too early. The
multicycle path times edge n + 2 whatever the gate's enable does, and the kit's
simulation model changes ``A_DOUT`` at the clock edge with no delay, so a wrapper that
captures at n + 1 gets the right word in simulation and would fail only in silicon. The
two-edge rule is therefore checked on its own:

- ``make wrapper-check`` (``checks/sram_two_cycle_tb.sv``) drives the 2048x64 bank
  wrapper and the 1024x32 overlap wrapper on the kit's models through a fill, a
  read-back of every word, directed sequences and 20,000 random cycles, and requires
  ``A_MEN`` low at the edge after each read and a load of the word read at the second
  edge and at no other. ``make wrapper-check-bad`` runs it on three bad copies of the
  2048x64 wrapper (a capture at the first edge, ``A_MEN`` not masked, ``read_first`` not
  reset) and passes only if each fails with its own message. Both are in CI.
- The probe bench's read-data check applies the same rule to the three two-cycle
  wrappers in every run (``tb/README.rst``, section Probe bench).

The other three macros keep one-cycle reads, with the capture register at the macro's
pins. In run s01 at 8.0 ns, after the tree, the dictionary reached its farthest lane
copy with +0.692 ns, the line buffer its register with +0.787 ns and the projection with
+1.573 ns. The anchor word thus needs no second register stage. The same run, on
release 2.0's four 1024x64 banks, read the 1024-word macros at one cycle with -0.354 ns
at worst, and those were the only failing paths (record "Run s01: the folded RTL at
8.0 ns").

Hold into the SRAMs is repaired from the Liberty at both corners against a margin of
0.1 ns. The data and mask pins need 1.05 ns of hold at the slow corner and the address
pins 0.85 ns.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 8.0 ns (125 MHz)
     - 40 ns
     - 0.3 / 0.05 ns
   * - ``axi_clk``
     - ``axi_clk``
     - 16.0 ns (62.5 MHz)
     - 40 ns
     - 0.5 / 0.05 ns

``axi_clk`` is the chip's synchronous divide-by-two of the core clock's source, with
its rising edges on every other core edge. Both clocks are created on their ports and
the paths between them are timed as ordinary single-cycle paths, with no exception.
The chip's divider may deliver ``axi_clk`` later or earlier than ``core_clk``. We
allow 0.2 ns of offset between the two ports either way and time the crossing paths
with it, for setup and hold, on top of the uncertainty above. The integration notes
state the same figure for chip timing to check. The two trees inside the block are
built to the same insertion delay, with mean arrivals within 0.2 ns. In scan shift
both ports carry the tester's 25 MHz clock in phase.

The uncertainties, port budgets, scan shift clock and tree limits are those of the
106 MHz grade. The ``cfg_*`` ports keep their 8.5 ns budget, so after the 0.5 ns of
uncertainty a ``cfg_*`` input has 7.0 ns inside the block, where it had 9.86 ns at
106 MHz. The one timing exception of the block is the two-cycle read of the coefficient
banks and the overlap macro (Read timing).

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at 1).

Resets
~~~~~~

Each domain has its own active-low reset. ``core_rst_n`` resets the engine, the
registers and the table port. ``axi_rst_n`` resets the AXI4-Lite slave alone, and the
engine keeps running. Each reset passes through a two-flop synchronizer of its own
domain, so the domain's reset asserts and releases on a clock edge, the second after
the raw reset moves. Every flop of the domain uses that synchronized reset. We do this
for the whole domain, not only for the release, for two reasons. A flop that drives an
SRAM pin must not change between clock edges, because an address that moves while the
macro decodes it can open two word lines and disturb stored words, and a core reset
keeps the tables. And a flop whose output crosses into the other domain, or feeds such
a flop, must not change in the other domain's setup window, because the other domain
keeps running.

The core domain waits for the slave before it enters reset. The AXI4-Lite slave sees
``core_rst_n`` through an ordinary two-flop synchronizer in ``axi_clk`` and holds its
readies low while it sees the core in reset. The core reset asserts at the first
``core_clk`` edge after the slave has seen the core reset and stopped accepting, or,
while the AXI domain is itself in reset, at the first edge after the core's own
synchronizer. The core registers therefore enter reset about two ``axi_clk`` cycles
plus one ``core_clk`` cycle after ``core_rst_n`` falls, a few cycles later than the
synchronizer alone would give, and no AW, W or AR handshake completes while they are in
reset. Until the slave sees
the reset, transfers complete as usual. A transfer that is buffered or waiting for the
core at that point ends with SLVERR, and it may or may not have reached its register or
table word. The release does not wait for the slave, and by the time the slave sees the
core out of reset and accepts transfers again, the core registers have left reset.

The ports still stop at once. ``pix_tready`` and ``det_tvalid`` are gated by the raw
``core_rst_n``, and the slave's ready and valid outputs by the raw ``axi_rst_n``, so no
port accepts or offers a transfer from the moment its reset asserts. In ``test_mode``
the synchronizers and the wait for the slave are bypassed, so the tester drives the
resets directly. Each reset must be held low for at least four ``axi_clk`` cycles with
both clocks running.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Full scan uses mux-D scan flops, swapped in after the floorplan. Eight chains are
stitched by location after the first global placement, chains 0 to 6 in the core
domain and chain 7 in the AXI domain, so that no chain crosses clocks. Clock gates are
the kit's ``sg13g2_slgcp_1`` behind the wrapper ``edisto_clock_gate``, with ``scan_en``
on the test enable. Each gate clocks about 64 flops at most and is placed with them, so
a lane or a slice has several. At least 90% of the flops sit behind a clock gate.

Above the leaf gates, each unit of the core (line buffer, feature unit, record queue,
search, regression, overlap-add) has one unit clock gate, and the AXI domain has one at
its root. Every leaf gate, flop and SRAM clock pin of a unit sits behind it. A unit gate's
enable is a register on the free clock with no logic behind it, loaded from a wake that
is high in the cycle before the unit can get work, and the gate stays open for seven
edges after the last wake. The unit gates and their enable registers are placed at the
trunk's end. Only the reset synchronizers, the pixel port's register stage, the enable
registers of the unit gates and the interrupt output run free, about 50 flops. The
registers' other flops sit behind a control gate of their own. The two read strobes of
each two-cycle wrapper (six flops in the two banks and the overlap macro) run on the
clock of their unit, the regression or the overlap-add, beside the wrapper's capture
gate, and sit on that unit's chains.
The gates change no port: every bench run gives the same port trace, cycle for cycle,
with the gates working and with every gate held open (``make trace-compare``).

Register map
------------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Edisto-SR interface,
section Registers, gives the fields, reset values and access rules.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x0000
     - ``CTRL``
     - ENABLE and the two interrupt enables
   * - 0x0004
     - ``STATUS``
     - BUSY and four sticky event bits (three before release 1.4)
   * - 0x0008
     - ``WIDTH``
     - Frame width, 2 to 320
   * - 0x000C
     - ``HEIGHT``
     - Frame height, 2 to 240
   * - 0x0010
     - ``FLAT_THRESHOLD``
     - Activity below which a patch is flat
   * - 0x0014
     - ``FRAME_COUNT``
     - Frames completed at the detail port
   * - 0x0018
     - ``ID``
     - 0x45535231
   * - 0x001C
     - ``DETAIL_LIMIT``
     - Detail limit, 0 to 128
   * - 0x1000 to 0x11FF
     - Projection table
     - 64 words of 64 bits
   * - 0x2000 to 0x27FF
     - Dictionary
     - 256 words of 64 bits
   * - 0x8000 to 0xFFFF
     - Regression table
     - Four patch columns of 1024 words of 64 bits, held in two banks

Throughput and sizing
---------------------

At 25 frames/s the sensor delivers 320 x 240 x 25 = 1.92 million pixels a second, one
pixel every 65.1 core cycles at 125 MHz. That is the throughput limit of this grade, and
the sign-off holds the bench's figure to it (goal ``bench_cycles_per_pixel`` at most
65.1). A group of four textured patches takes 256 cycles of anchor reads, and groups
follow each other without a gap, so the sustained all-textured rate is 64 cycles a pixel
(64.00 on the workload's 12x12 frames at 8.0 ns). A 320x240 frame followed at once by
the next takes 4,915,632 cycles from its first detail beat to the next frame's, 64.01
cycles a pixel (``make sim-sustained``), so a frame boundary costs about 430 cycles.
The margin is 1.1 cycles a pixel, 1.7% for row and frame overheads, where the 106 MHz
grade had 5 cycles. Neither the two-cycle reads nor
the two banks take any of it. A group's regression ends about 73 cycles after its last
anchor read (9 + 16 x LANES), well inside the 256 cycles of the next group, and the
overlap-add needs 8.5 to 10 cycles a patch. The throughput holds for widths that are a
multiple of LANES, since the last group of a row may be partial. Three lanes would take
85.3 cycles a textured pixel, which misses the frame rate. LANES is therefore 4, the
value nearest the estimate of about 30,000 cells that meets the frame rate. Five lanes
gave 41,569 cells in the first synthesis (run r01, commit 3e2d41e).

The testbench prints ``FIGURE cycles_per_pixel N``: the output frame period divided by
the frame's input pixels, in back-to-back frames with input always valid and output
always ready. Its own throughput check passes any figure up to 66, the limit of the
106 MHz grade, so the sign-off's goal of 65.1 is the one that binds.

The testbench is held for this grade, and it paces its pixel-rate, sparse, idle and
quarter-textured scenes at one pixel every 69 cycles, the 20 frames/s of the 106 MHz
grade, which at 125 MHz is 23.6 frames/s. Its ``pixelrate`` scene is three 12x12
frames, and a frame boundary costs more the wider the frame, since the bottom-row pass
and the overlap-add's last pass walk every column. The grade's own rate is therefore run
on a top of its own, ``tb/edisto_sr_tb_rate.sv``, which sets the bench's pixel interval,
with a case of three back-to-back all-textured frames 320 pixels wide (320x3, 320x4 and
320x3) that the generator writes into the build folder. ``make sim-rate65`` paces it at
65 cycles and ``make sim-rate69`` at 69, and each takes every pixel at its first edge
(3,199 pixels paced, both frame boundaries among them). The bench fails on any pixel
that waits more than one cycle, and ``make sim-rate65-bad`` paces at 40 cycles and must
fail on a pixel kept waiting. All three run in CI. With the regression at 16 cycles
a patch, a group's first feature at 65 cycles a pixel waits about 4 cycles for its
feature buffer, and the line buffer's input queue of four pixels absorbs the wait.

Size by unit
~~~~~~~~~~~~

The estimate before synthesis was about 30,000 cells. The first frozen RTL (commit
716df25, run r05) synthesized to 37,439 cells at LANES = 4, 25% over, and we neither
pad nor cut the design to meet the estimate. Release 3.0's first synthesis (commit
5f2ff61) gives 32,064 standard cells and six SRAMs, against 37,746 and eight for release
2.1's RTL. The release build (run t04) synthesizes the same RTL to 32,002 cells:
synthesis reads the constraints, and a change of comments in them between runs t01 and
t02 changed its result. LANES stays 4. Three lanes would come nearer 30,000 cells, but
the search takes 256 cycles a group whatever its lane count, so three lanes would need
about 85 cycles a textured pixel against the level's 65.1. The table counts each unit's cells by the instance that they sit in, as the
synthesis report does. A unit's cells are its logic, its flops and its clock gates, and
its area is that of its standard cells, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2.1
     - Cells, 3.0
     - Flops, 2.1
     - Flops, 3.0
     - Area 2.1, um2
     - Area 3.0, um2
   * - Anchor search (``u_search``)
     - 12,966
     - 12,940
     - 1,631
     - 1,631
     - 189,643
     - 189,536
   * - Regression (``u_regress``)
     - 13,001
     - 7,561
     - 2,177
     - 1,692
     - 210,775
     - 139,688
   * - Feature unit (``u_feature``)
     - 4,322
     - 4,343
     - 480
     - 480
     - 61,059
     - 61,171
   * - Overlap-add (``u_overlap``)
     - 3,936
     - 3,946
     - 800
     - 800
     - 68,588
     - 68,828
   * - Line buffer (``u_linebuf``)
     - 894
     - 886
     - 330
     - 330
     - 21,439
     - 21,385
   * - Record queue (``u_order``)
     - 570
     - 570
     - 203
     - 203
     - 13,124
     - 13,167
   * - Registers (``u_regs``)
     - 861
     - 663
     - 106
     - 106
     - 12,624
     - 10,776
   * - AXI4-Lite slave (``u_axil``)
     - 205
     - 205
     - 113
     - 113
     - 6,434
     - 6,421
   * - The seven unit clock gates with their enable registers
     - 119
     - 119
     - 29
     - 29
     - 2,335
     - 2,349
   * - Reset synchronizers and top level
     - 872
     - 831
     - 5
     - 5
     - 7,479
     - 7,406
   * - Total
     - 37,746
     - 32,064
     - 5,874
     - 5,389
     - 593,501
     - 520,728
   * - SRAM macros
     - 8
     - 6
     -
     -
     - 1,384,946
     - 1,312,429

Only the regression changes much. It loses 5,440 cells, 485 flops and 71,087 um2 with
two slices (their bank input registers included) and two 64-bit read-data registers, and
gains the staging register and the half-row tags. The plan expected about 5,000 cells,
520 flops and 75,000 um2 from run r05's slice of about 2,500 cells and 196 flops, which
is close enough. The registers lose 198 cells with no change to their RTL, since the
four column places of a bank read now carry only two different words and the table
read's select shrinks with them. The whole design loses
5,682 cells and 72,773 um2 of standard cells. No other unit moves by more than 41 cells.

Release 3.2 (commit f539fe9, run t08) synthesizes to 32,682 standard cells with 5,574
flops and 533,634 um2. Against the release 3.0 column above, the overlap-add has 4,286
cells and 877 flops (its third row's packing, hold, pending flag and ring address), and
the line buffer 1,125 cells and 438 flops (the four input queue entries' registers, less
the sample registers). The top level moves by 59 cells with no change to its RTL, and
the other units by at most 13.

The design is register-heavy. Every one of its 5,389 flops carries a reset pin, as
every flop of the kit does, and the cell used (``sg13g2_dfrbpq_1``) takes 49 um2
against 7 um2 for a two-input NAND. The flops thus hold about 264,000 um2, half of the
520,728 um2 of standard-cell area after synthesis. The large units break down as
follows, the regression as in release 3.0 and the others with the cell counts of the
run r05 netlist, from which they have changed little:

- The regression has two slices, one for each bank. A slice holds its bank's input
  registers (an 11-bit address, the write word and the byte mask), eight signed 8x8
  multipliers, a 128-bit product register and the rounded adder tree, about 2,500 cells
  and 196 flops in run r05. Beside the slices sit the staging register (30 flops), the
  patch buffer, LANES x 4 entries of 60 bits (960 flops), the read-data registers of the
  two bank wrappers (128 flops), and the multiplexers that select a lane's features and
  a patch out of the buffer.
- The search has LANES lanes of about 3,125 cells and 313 flops each. A lane holds its
  slot of both feature buffers (128 flops), eight signed 8x8 multipliers with 16-bit
  product registers (128 flops), the adder tree into the 19-bit score, and the
  compare-and-keep with its best score and index. The dictionary wrapper keeps one
  64-bit anchor copy for each lane (256 flops in 308 cells).
- The feature unit multiplies 8-bit coefficients by 10-bit gradients in eight
  multipliers. It registers the window's gradients and activity (93 flops), the held
  gradients (80), four sums of product pairs (72), the features (64) and the projection
  wrapper's read data (64).
- The overlap-add keeps columns 2 and 3 of the patch on the left (120 flops), the
  column sums (64), the packing and hold registers of the three output rows (168) and a
  96-bit output queue, beside the SRAM's address, data and read registers and the ring
  pointers. Its logic picks one of four sample columns for each patch row, adds the
  pairs, and rounds and saturates two pixels a cycle.

Area budget
~~~~~~~~~~~

The standard-cell area of this grade is bounded at 810,000 um2, 5% above release 1.3's
routed 771,666 um2, and release 3.0 keeps the bound. Its first synthesis has 520,728 um2
of standard cells, 72,773 um2 less than release 2.1's (Size by unit). At placement in
the two-bank outline (run t01) the standard cells with scan, repair and the spares take
about 645,500 um2, 164,500 um2 under the bound. In the release build (run t04) the
sign-off reads 683,559 um2 of standard cells on the routed layout, 126,441 um2 under
the bound, with 434 hold-fix cells, 6 of them at scan inputs. Release 3.2's build (run
t08) reads 700,651 um2, 109,349 um2 under the bound, with 419 hold-fix cells, 1 of them
at a scan input.

The bound was set for release 2.0 and left 38,334 um2 for what that release added to
release 1.3. The table counts a flop as the scan flop it becomes (63.5 um2) and a clock
gate as one ``slgcp_1`` (30.8 um2):

.. list-table::
   :header-rows: 1

   * - Addition
     - Cells
     - um2
   * - Read strobes, two flops in each 1024-word wrapper, one more than the one-cycle
       wrapper had
     - 5 flops (10 in all)
     - 318
   * - Data stage of the regression's read tags
     - 7 flops
     - 445
   * - Overlap-add schedule: the fourth queue word with its gate, a longer read tag on
       each side and a wider queue count (the turn register replaces the slot phase)
     - 35 flops, 1 gate
     - 2,253
   * - Fifth cycle of the table read wait
     - 1 flop
     - 64
   * - Done flag of the table read as a register, for the response select (run s05)
     - 1 flop
     - 64
   * - Second anchor stage (256 flops and four gates of its own), not needed
     - none
     - 0 of 16,400
   * - Fixes of failing path classes, none needed (run s01)
     - none
     - 0
   * - Total
     - 49 flops, 1 gate
     - about 3,140

In synthesis the two-cycle reads cost 48 flops, one gate, 238 cells and 3,312 um2, from
37,574 cells for release 1.4's RTL at 8.0 ns (run s01) to 37,812 (run s02). Release 1.3
synthesized to 37,737 cells at 9.43 ns. The flops and gate above are thus under a tenth
of the headroom, and about 35,000 um2 remain for the upsizing and buffering that repair
needs at 8.0 ns and for hold-fix cells. The routed layout of the release (run s08) has
778,804 um2 of standard cells in the sign-off's sum, spares included, 31,196 um2 under
the bound, with 762 hold-fix cells. Release 2.1's routed layout in the compact outline
(run c09) has 778,269 um2, with 700 hold-fix cells.

Floorplan
---------

Release 3.0 is laid out in the two-bank outline, at most 3,000,000 um2 of die, which is
the die-area goal of its level. The die is 2049.60 x 1462.86 um (2,998,278 um2, aspect
1.4011), a whole number of sites and rows. With the earlier releases' core margins of
10.08 um east and west and 11.34 um north and south, the core is 2029.44 x 1440.18 um,
4,228 sites by 381 rows or 2,922,759 um2. The six macros take 1,312,429 um2, 45% of the
core. The SRAM pins all lie on the macro's lower edge, so macros are placed only
unrotated (R0, pins facing south) or mirrored about the x axis (MX, pins facing north),
and their Metal4 supply pins then run north-south under the Metal5 straps.

The macro plan is ``flow/macros_two_bank.tcl``. It derives every place from the core and
the macro masters' sizes, so that the layout check can derive the same plan from the
outline. The picture shows the macros and where the plan puts the logic:

::

        north +--------------------------------------------------------------------+
              |[line buffer] [        bank 0, R0       ] [       bank 1, R0       ]|
              |              [                         ] [                        ]|
       pix -> | window and   [         2048x64         ] [        2048x64         ]|
              | feature unit [                         ] [                        ]|
              |                 slice 0       patch buffer     slice 1             |
              |[      projection, MX     ]                                         |
              |                                                    overlap-add,    | -> det
              |    search lanes 0 to 3, as strips                  output stage    |
              |                                                                    |
       cfg -> | [AXI]       [      dictionary, MX     ]              [overlap, MX ]|
              | registers, spares                                    [            ]|
       clk => | clock root                                           [            ]|
        south +--------------------------------------------------------------------+

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place (x, y), um
     - Rule
   * - Bank 1 (``u_bank1_ram``, 2048x64)
     - R0
     - (1254.72, 824.82)
     - Flush with the north-east corner, on the site grid 0.32 um short of the east edge
   * - Bank 0 (``u_bank0_ram``, 2048x64)
     - R0
     - (430.08, 824.82)
     - On the north edge, one 40 um channel west of bank 1 (40.16 um on the site grid)
   * - Overlap macro (``u_overlap_ram``, 1024x32)
     - MX
     - (1622.88, 11.34)
     - South-east corner, pins facing north
   * - Projection (``u_proj_ram``, 64x64)
     - MX
     - (50.08, 607.46)
     - One 40 um channel off the west edge, its top one slice depth (153 um) under the
       bank row
   * - Dictionary (``u_dict_ram``, 256x64)
     - MX
     - (404.16, 171.34)
     - 160 um (``south_depth``) above the south edge, centred on the strips from x 10.08
       to 1582.88
   * - Line buffer (``u_linebuf_ram``, 512x16)
     - R0
     - (10.08, 1260.18)
     - North-west corner

The two banks form one row along the north edge, pins facing south, and take 1,609 um
of the core's width and 626.70 um of its height. Their pins lie on the lower edge only,
so the channel between them faces no pin. It is the plain macro channel of 40 um and is
closed to cells. The regression slices, their read-register fences and the patch buffer
lie along the pin edge under the row. West of bank 0 a column 420 um wide holds the
line buffer in the north-west corner, near the pixel pins, and the window and feature
logic under it.

Below the bank row lies one band, 813.48 um high and as wide as the core. The overlap
macro (416.64 x 336.46 um) sits in its south-east corner, mirrored so that its pins face
north toward the overlap-add. Unrotated, its pins would lie on the core's south edge
with no rows below them, every capture register would land west of or above the macro,
and each ``A_DOUT`` net would run up to about 400 um round it. Between its pin edge and
slice 1's depth under bank 1 lie 324.02 um for the overlap-add, the output stage and
the ``det_*`` port registers, and the detail pins sit on the east edge beside them. No
detail wire has to pass round a macro.

The projection (784.48 um wide) cannot lie in the 420 um west column. It lies mirrored
in the band's west part, one slice depth under the bank row, so that slice 0 keeps its
depth over the part under bank 0, and its pins face north toward the feature logic. It
stands one channel off the west edge, so that the wires between the west column and the
search strips, the clock trunk among them, pass west of it as well as round its east
end (run t02, below). The
search lanes are laid out as strips between the west edge and a channel west of the
overlap macro, from x 10.08 to 1582.88. The dictionary lies mirrored under them, pins
facing north, centred on the strips within a site, with a 40 um channel between. The
south-west corner, 200 um square, stays free of macros for the clock root beside the
clock and reset pins.

Band budget
~~~~~~~~~~~

The band is budgeted by area, region by region, at the placer's density of 0.65, so
that no region is counted twice:

.. list-table::
   :header-rows: 1

   * - Region
     - Logic
     - Cells, um2
     - Rows at 0.65, um2
     - Room
   * - Under the banks
     - The two slices with their read-register fences, the patch buffer
     - about 160,000
     - about 246,000
     - 153 um deep along 1,609 um of pin edge
   * - East end, over the overlap macro
     - Overlap-add, output stage
     - about 79,000 for the overlap-add
     - about 121,500 for the overlap-add
     - 324.02 um deep over 416.64 um
   * - Search strips
     - Search lanes 0 to 3
     - about 240,000
     - about 369,000
     - 1,572.80 um wide and 237.34 um deep between the channels under the projection
       and above the dictionary
   * - South, under the dictionary
     - Registers, AXI4-Lite slave, spare clusters, clock root
     -
     -
     - 160 um deep

At the west end, where the projection lies, the band stacks up from the north as
follows:

.. list-table::
   :header-rows: 1

   * - Part of the band
     - Depth, um
   * - Slice depth under bank 0
     - 153.00
   * - Projection
     - 64.36
   * - Channel
     - 40.00
   * - Search strips
     - 237.34
   * - Channel above the dictionary
     - 40.00
   * - Dictionary
     - 118.78
   * - South, registers, spares and clock root
     - 160.00
   * - Total
     - 813.48

The plan had budgeted about 235 um for the strips and 651 um for the stack above the
south, which left about 160 um there. The macro script stops if the strips fall below
369,000 um2 of rows, if the overlap macro leaves less than two closed gaps (120 um)
under slice 1's depth, if the bank row leaves no room for the line buffer and a channel
at the west, or if the dictionary leaves no room for the AXI fence.

AXI fence
~~~~~~~~~

The AXI4-Lite slave (``u_axil``, 205 cells) is fenced in a 130 x 130 um box at
(50.08, 211.36), 40 um in from the core's west edge and directly above the clock corner,
and centred on the ``cfg_*`` pins. Left free, the placer pulled the slave toward the
register file and spread it into the lanes, so that no spare cluster could lead it
(release 2.1's trials). The box gives 16,900 um2 for about 6,400 um2 of cells and the
unit's two spare clusters, which the spare stage may place inside the unit's own fence.

Pins
~~~~

Every signal pin keeps its edge, layer and size, and its order along the edge, from
release 2.0, whose pins are release 1.3's (``flow/pins_release_1_3.txt``). Within an
interface group the pins keep their spacing, and each group moves along its edge to the
logic that it serves. ``flow/pin_order.py`` writes ``flow/pins_two_bank.txt`` with each
port's edge, group, order along the edge, offset from the group's first pin, layer and
size. It fails on a port without a row and on a row that names no port. ``make
pin-order`` checks that the committed table equals a fresh generation, and ``make
pin-order-bad`` must see both failures. ``flow/pins.tcl`` places the groups and stops
on a pin that breaks the order along its edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - First pin, um
     - Place
   * - Clocks and resets
     - west
     - y 34.86
     - release 2.0's, in the clock corner
   * - ``cfg_*``
     - west
     - y 215.46
     - centred on the AXI fence, directly above the clock corner
   * - ``pix_*``
     - west
     - y 961.38
     - centred between the projection's top and the line buffer's lower edge
   * - ``det_*``
     - east
     - y 501.90
     - centred between the overlap macro's pin edge and slice 1's depth under bank 1
   * - Test ports
     - south
     - x 216.00
     - release 2.0's

A group is centred by placing its first pin half the group's span below the centre, on
the 0.42 um track grid. The ``cfg_*`` group is 121.8 um long. Release 2.1 centred it
between the core's south edge and the dictionary, which in this outline would start it
at die y 31.5, below ``core_clk``, and the pin stage would stop on the order. With the
order kept it would span y 56.7 to 178.5, and the AXI fence centred on it would fall in
the clock corner. The group is therefore centred on the fence, at the core's south edge
(11.34 um) plus the clock corner (200 um) plus half the fence's height (65 um), which
is 276.34 um. The group then runs from 215.46 to 337.26 um, and global placement centres
the fence on the placed pins.

Layout check
~~~~~~~~~~~~

``make layout-check`` judges the placed layout against targets derived from this
outline (``checks/layout_check.tcl``):

.. list-table::
   :header-rows: 1

   * - Verdict
     - Target
   * - ``outline``
     - Die 2049.60 x 1462.86 um
   * - ``placed_utilization``
     - Cells, spares and macros at most the macros plus 0.65 of the free rows, over the
       core
   * - ``macro_u_*``
     - Each macro's orientation and place against the plan derived from the outline and
       the macro masters' sizes, within a site or two where the plan puts it on the
       site grid, never against another macro's place
   * - ``macro_channels``, ``clock_corner``, ``keepouts``
     - Channels of at least 40 um, no macro in the 200 um clock corner, no cell on a
       halo or in a closed gap
   * - ``region_*``
     - Each of the five regions at most 75%
   * - ``pins``
     - Edges and layers, clocks in the clock corner, resets within 50 um of the clocks,
       no ``cfg_*`` pin in the clock corner, test pins in the west half
   * - ``pin_order``
     - The order of ``flow/pins_two_bank.txt`` along each edge
   * - ``detail_pins``
     - ``det_*`` on the east edge between the overlap macro's pin edge (y 347.80) and
       the slices (y 671.82)

The scan and spare verdicts are those of every outline. Judged against another macro's
place, release 2.1's check let a bad copy pass with banks 0 and 2 misplaced, and
release 2.1's macro plan cannot serve as the bad input here, since with two banks it
stops before the check. ``make layout-check-bad`` therefore runs the check on copies of
the placed layout that load and break one target each, and passes only if the check
fails on each with the verdict expected:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Verdict that must fail
   * - ``macro_pin``
     - Bank 0 turned R90 and ``det_tdata[0]`` on the west edge
     - ``macro_u_bank0_ram`` and ``pins``
   * - ``bank_west``
     - Bank 0 one channel west of its place
     - ``macro_u_bank0_ram`` (40.48 um off)
   * - ``overlap_r0``
     - The overlap macro unmirrored
     - ``macro_u_overlap_ram``
   * - Spare faults
     - Seven faults of the spare clusters
     - The spare verdict of each, with its problem lines

Utilization and region densities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout check bounds the placed cells by a limit derived from the floorplan, the
macros plus 0.65 of the free rows over the core, which gives 78.36% in this outline. In
run t01 the placed cells and macros fill 66.99% of the core (66.51% without the spares).
Every region of the plan must stay at or under 75% at placement, and a region above
that is the first thing the floorplan changes. Run t01 reads:

.. list-table::
   :header-rows: 1

   * - Region
     - x, um
     - y, um
     - Density
   * - West column
     - 10.08 to 430.56
     - 671.82 to 1451.52
     - 35.7%
   * - Slices
     - 430.56 to 2039.52
     - 671.82 to 824.82
     - 45.1%
   * - Strips
     - 10.08 to 1622.88
     - 290.12 to 671.82
     - 56.7%
   * - Overlap-add
     - 1622.88 to 2039.52
     - 347.80 to 671.82
     - 36.4%
   * - South
     - 10.08 to 1622.88
     - 11.34 to 290.12
     - 27.5%

The densest 100 um tile reads 69.4%. Core setup at placement, with ideal clocks, is
+0.75 ns. Global route leaves 414 tracks over the adjusted capacity on 229 gcell edges
(136 on 91 in release 2.1's run c05), with no edge short of tracks. They gather in two
columns of 100 um tiles at x 700 to 900 um from y 200 to 900 um, between the
projection's east end and the west half of bank 0, where the strips meet slice 0 and
the dictionary's centre, and in one tile at the west edge at y 600 um, beside the
projection (169 tracks). Setup after repair at global route is +0.042 ns, and detailed
routing ends clean.

The report of the global route names the nets of the west tile: on 20 gcell edges in the
die margin beside the projection's west end, the feature unit's, line buffer's and
registers' wires and the clock nets run north and south, 31 routes on 18 tracks. With
the projection flush with the west edge, the margin was their only way past it other
than round its east end, which is the other hot spot. Run t02 moved the projection one
channel (40 um, closed to cells) off the west edge. At four threads it gave 281 tracks
on 146 edges (the west channel takes 167 of them, at most 3 on an edge), setup after
repair at global route of +0.567 ns, and the sign-off's electrical, slack and corner
checks on its routed layout passed with +0.633 ns of setup and +0.050 ns of hold. Run
t01's routed layout had failed the sign-off's slew limit on one net (2.567 ns against
2.507 ns) and kept +0.003 ns of setup. The release build (run t04) gave the same layout
as runs t02 and t03, and its sign-off reads +0.633 ns of setup and +0.050 ns of hold.
Release 3.2's RTL in the same floorplan and flow (run t08) routed globally with 301
tracks over the adjusted capacity on 124 edges, none of them short of tracks, and its
sign-off reads +0.777 ns of setup and +0.049 ns of hold.

Earlier outlines
~~~~~~~~~~~~~~~~

Release 2.0's outline (2328.48 x 1663.20 um) and the compact outline of release 2.1
(2132.64 x 1523.34 um) hold the four 1024x64 banks, which the current netlist does not
have, so neither is built at this commit. Those releases rebuild from their own commits,
release 2.0 from 830a493 and release 2.1 from 67b4cab, where the specification
describes their floorplans.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a later fix can be made in the metal layers
alone. They come in 35 clusters of 28 cells. A cluster is a box of 100 sites by three
rows (48 um by 11.34 um) and holds two scan flops of the design's own kind, a clock gate
of the leaf gates' kind, 13 small gates, three buffers, a delay cell, an antenna diode
and seven tie cells. Every logic gate of the mix is a kind that the synthesized netlist
already uses, and the spare stage stops if one is not.

The spares are placed by a stage of their own after the last global placement, the
incremental one that follows scan stitching, so that only repair and legal placement move
cells after them.
Each cluster goes near the unit it serves. The clusters are shared among the units in proportion to their
cells, with at least two a unit. Every unit first gets two. The other 19 go in
proportion to the amount by which a unit's share of the cells, counted in clusters,
exceeds two, whole clusters first and the rest to the largest remainders. The first run
of the stage gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Cells a cluster serves
   * - ``u_regress``
     - 10
     - about 1,280
   * - ``u_search``
     - 10
     - about 1,300
   * - ``u_feature``
     - 4
     - 1,099
   * - ``u_overlap``
     - 3
     - 1,378
   * - ``u_linebuf``
     - 2
     - 454 and 455
   * - ``u_order``
     - 2
     - 280
   * - ``u_regs``
     - 2
     - 354
   * - ``u_axil``
     - 2
     - 101

The share follows the cells of each build. In the two-bank layout (run t01) the smaller
regression has 7 clusters (9 in release 2.1) and the search 12 (11).

The two clusters of ``u_axil`` sit beside the AXI registers at the west edge, so a fix
in the AXI domain finds spares there too. To place a unit's clusters, the stage cuts the
unit's cells into as many groups of equal size as the unit has clusters, each cut across
the longer side of the group, and puts each cluster at the free spot nearest the centre
of its group. A spot is free if it lies in whole rows and clear of the macros and their
halos, the blockages, the read register fences and the other clusters, and if it lies
in the unit's region: within 100 um of the spot's centre the unit must have 1.5 times
as many cells as any other unit. The layout check counts a cluster for the unit with
the most cells within 100 um, and the margin keeps legal placement and repair from
tipping a cluster over to a neighbour. Within 250 um of the group's centre the stage
takes the box with the least cell area of the global placement in it, counting distance
against that area. A group whose centre has no free spot within 250 um, as when its
cells lie in two clumps with another unit between them, searches around its densest
point instead, the cell of the group with the most cells of the group within 100 um,
and the stage's log names the cluster. If that finds no spot either, the stage stops. In
the release build (run t08) only cluster 29, of the record queue, needed the densest
point. The clusters are then fixed, so repair and legalization move around them.

Every input of a spare is tied, clock pins included. The flops' clear (``RESET_B``)
goes to a tie-high, so that the flops stay out of reset, and every other input to a
tie-low, so a spare flop has its clock, data, scan enable and scan input low and sits on
no chain and no clock net. One tie cell drives at most eight pins, within the fanout
limit of eight. Outputs are left open. The tie cells and their nets, the
gates, the buffers, the diode and the clock gate are all ``dont_touch``, so that repair
neither removes nor resizes them. The two flops are fixed but not ``dont_touch``, because
the tree builder stops at a ``dont_touch`` flop.

Every spare's name begins with ``spare_`` (``spare_c00_00_sdfrbpq_1`` is the first cell
of cluster 0). The scripts that take every scan flop for a chain member or a clock sink
use the prefix to leave the spares out: scan stitching, the re-stitch after the tree, the
layout check's scan coverage and the clock report. The share of gated flops counts the
70 spare flops as ungated.

The mix is set against the cells that release 1.2's ECO added to release 1.1's layout
(354 cells in its DEF, run e10), the one functional fix that the block has had. Every
kind that the ECO used is in the mix or can be built from it. The table gives each
kind's width, its count in one cluster and in all 35, and the count that the ECO added:

.. list-table::
   :header-rows: 1

   * - Kind
     - Width, um
     - One cluster
     - 35 clusters
     - Release 1.2's ECO
   * - ``sg13g2_sdfrbpq_1``
     - 16.80
     - 2
     - 70
     - 71
   * - ``sg13g2_slgcp_1``
     - 8.16
     - 1
     - 35
     - 1
   * - ``sg13g2_inv_1``
     - 1.44
     - 2
     - 70
     - 46
   * - ``sg13g2_a22oi_1``
     - 2.88
     - 1
     - 35
     - 34
   * - ``sg13g2_o21ai_1``
     - 2.40
     - 1
     - 35
     - 23
   * - ``sg13g2_nor2_1``
     - 1.92
     - 1
     - 35
     - 22
   * - ``sg13g2_a21oi_1``
     - 2.40
     - 1
     - 35
     - 10
   * - ``sg13g2_nand2_1``
     - 1.92
     - 2
     - 70
     - 9
   * - ``sg13g2_and2_1``
     - 2.40
     - 1
     - 35
     - 8
   * - ``sg13g2_xor2_1``
     - 3.84
     - 1
     - 35
     - 4
   * - ``sg13g2_or2_1``
     - 2.40
     - 1
     - 35
     - 2
   * - ``sg13g2_mux2_1``
     - 4.80
     - 1
     - 35
     - 1
   * - ``sg13g2_xnor2_1``
     - 3.84
     - 1
     - 35
     -
   * - ``sg13g2_buf_8``
     - 6.24
     - 1
     - 35
     - 10
   * - ``sg13g2_buf_4``
     - 3.84
     - 1
     - 35
     - 53
   * - ``sg13g2_buf_2``
     - 2.40
     - 1
     - 35
     -
   * - ``sg13g2_dlygate4sd3_1``
     - 4.32
     - 1
     - 35
     - 1
   * - ``sg13g2_antennanp``
     - 1.44
     - 1
     - 35
     - 1
   * - ``sg13g2_tielo``
     - 1.92
     - 6
     - 210
     -
   * - ``sg13g2_tiehi``
     - 1.92
     - 1
     - 35
     -
   * - Kinds of the ECO that the mix lacks (below)
     -
     -
     -
     - 58
   * - Total
     - 107.04 for one cluster
     - 28
     - 980
     - 354

Before the ties, a cluster holds 21 cells. Their inputs are 45 pins held low (three of
them the clock pins of the flops and the gate) and the two clear pins held high, so at
eight pins a tie they need six tie-lows and one tie-high,
and the cluster comes to 28 cells. The widths of one cluster add to 107.04 um, which at
the row height of 3.78 um is 404.6 um2, about 36 um of each 48 um row of the box. The
35 clusters therefore hold 980 cells and 14,161 um2, as the spare stage reported in the
first run. The plan estimated about 875 cells and 14,000 um2. The ties make the count
105 higher, while the area is about 1% over, since a tie is among the smallest cells.

The mix matches the ECO by kind, not by count. A fix of the ECO's whole size would need
72 flops against the 70 spare ones and 53 ``sg13g2_buf_4`` against 35 (with
``sg13g2_buf_8`` and ``sg13g2_buf_2`` to take up the rest), so the spares serve fixes
smaller than it. The ECO's other kinds (58 cells) are built from the mix:

.. list-table::
   :header-rows: 1

   * - Kind of the ECO, without ``sg13g2_`` (cells)
     - Built from
   * - ``sdfrbpq_2`` (1), ``inv_2`` (10), ``nand2_2`` (4), ``a21oi_2`` (2)
     - The same function in drive strength 1, with a buffer after it where the load
       needs the drive
   * - ``nand3_1`` (9), ``nand4_1`` (2)
     - ``and2`` into ``nand2``, with two ``and2`` for four inputs
   * - ``nor3_1`` (6), ``nor4_1`` (6)
     - ``or2`` into ``nor2``, with two ``or2`` for four inputs
   * - ``and3_1`` (1), ``or4_1`` (1)
     - Two ``and2``, or three ``or2``
   * - ``a21o_1`` (8)
     - ``a21oi`` and an inverter
   * - ``a221oi_1`` (2)
     - ``a22oi``, an inverter and a ``nor2`` that takes the fifth input
   * - ``nand2b_1`` (4), ``nor2b_1`` (2)
     - An inverter on the inverted input, into ``nand2`` or ``nor2``

Release 1.4 was the first fix made from the spares. It took 17 of them, as the section
Release 1.4 as a metal-only ECO gives. Release 2.0 is laid out again from its own RTL,
and its 980 spares are all unused.

Clock trees
~~~~~~~~~~~

The core clock enters at the south-west corner. A planned trunk of placed buffers runs
on Metal4 and Metal5 with double width and spacing to the centre of the lane region,
and the tree builder works from there. The AXI clock tree stays at the west edge. Each
domain has an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns, measured
over its flop and SRAM clock pins, not over clock gates, since a gate leads its own
flops by about 0.9 ns. Registers on port paths are kept within 0.3 ns of their domain's
mean arrival, because sign-off allows them 500 ps and an ungated register would
otherwise sit early in the tree. These limits are the same at 125 MHz. On release 2.0's
routed layout the slow corner gives a core insertion of 2.526 ns and a skew of
0.343 ns, with the port registers within 0.086 ns of the mean, and 2.467 ns, 0.145 ns
and 0.086 ns for the AXI clock (run s08).

The skew that each gated level of the tree may have comes from the hold budget of a
register-to-register link inside one branch, such as a scan link, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Term, fast corner
     - ns
   * - Clock to output of ``sg13g2_sdfrbpq_1`` (the shortest data path)
     - +0.14
   * - Library hold time at ``D`` or ``SCD`` (negative: the flop needs none)
     - +0.09
   * - Hold uncertainty
     - -0.05
   * - Left for skew and on-chip variation, at sign-off
     - 0.18
   * - OCV on the clock path that two registers of one branch do not share (run r10)
     - -0.03 to -0.04
   * - Left for skew, at sign-off
     - 0.14 to 0.15
   * - Margin of the hold repair on extracted wires, for the flow's extraction
     - -0.08
   * - Left for skew with no padding at all
     - 0.06 to 0.07

The same tree has about half its slow-corner skew at the fast corner (r08: 0.163 ns
against 0.303 ns), and the tree builder bounds skew at the slow corner. The sign-off
budget thus allows about 0.27 ns there, and a link that needs no padding even in the
flow's own reading about 0.12 ns. Each gated level gets 0.2 ns, which keeps the
fast-corner skew of a level near 0.1 ns, inside the sign-off budget, and leaves the
repair to pad the few links that fall inside its margin. The tighter bound bought no
hold cells: built to 0.12 ns (run r38) the layout took 724 hold-fix cells against 703,
0.52 mW more at full load and 2.685 ns of insertion against 2.621 ns, and 0.1 ns
against 0.2 ns had cost 0.1 mW before the buffers were resized (runs r14, r15). The
free registers' level keeps 0.3 ns, half the domain's limit.

The six unit gates hang straight on the trunk's last buffer. The free registers and the
gates of ``u_regs`` hang behind a root buffer of their own beside them, whose tree is
built without the unit branches and then delayed, by ``sg13g2_buf_2`` cells between the
trunk and that root, until its mean arrival at the slow corner is within 0.05 ns of the
unit branches'. Built as one tree with the free registers, the unit gates sat two
buffer levels down, and with the detail limit's flops and the spares in place the
regression branch reached 2.757 ns (run b04). The regression unit's own tree crosses the
whole core, from bank 0 at the north-west to the slices at the east, so it takes five
buffer levels wherever its gate stands, and the two levels above the gate were the
part that could go.

Nothing in the builder balances one unit branch against another, and their mean
arrivals spread by 0.2 to 0.55 ns from one build to the next. Delay cells therefore go
in front of each unit gate whose branch's mean arrival at the slow corner lies more
than 0.2 ns before the latest branch's. A branch spreads by about 0.35 ns in itself, so
0.2 ns between the means keeps the domain inside its 0.6 ns, and no branch is lifted
above the latest one, which sets the insertion. Without this step one build read
0.802 ns of core skew, and balancing to 0.08 ns lifted two branches to 2.78 ns of
insertion (run s07).

The scan chains are stitched again once the trees are built, in order of unit branch,
leaf gate and leaf clock net, so that a scan link shares all but the last wires of its
clock path and needs no padding (run r13). The leaves aim at 0.15 ns of slew at the
slow corner, where sign-off allows 150 ps at the typical one. Release 1.1 aimed at
0.18 ns, which used the least power, but with the unit gates on the trunk that left the
core insertion at 2.59 ns, 0.11 ns under the limit, and 0.15 ns gave 2.43 ns (run b05),
at 10.94 mW of full-load power against 11.04 mW in release 1.2 (run b08).
The tree builder sizes nearly every buffer ``sg13g2_buf_16``. Once the trees stand,
each buffer below the trunk that does not drive an SRAM clock pin takes the smaller
``sg13g2_buf_8`` where the slew aim still holds, which is most of the full-load power
saved since release 1.0 (run r34). The few ``sg13g2_buf_2`` and ``buf_4`` that the
builder uses and that miss the slew aim are raised to the smallest of ``buf_8`` and
``buf_16`` that meets it. One such ``buf_2`` had cost the feature branch 0.29 ns and
taken it to 2.73 ns of insertion (run s07).

In the compact outline the core trunk runs from the south-west corner to the centre of
the lane registers, which now lie in the west column, with three buffers over about
850 um. The tree stage now measures the unit branches once the buffers have their final
sizes, in both outlines, and balances them to 0.1 ns between branch means in the compact
one and 0.2 ns in release 2.0's. Release 2.0 as signed off balanced to 0.2 ns before the
sizing. In the compact outline the sizing then made the long branches to the line buffer
and feature unit 0.2 to 0.3 ns faster than balanced, and the routed core skew read
0.635 ns at the slow corner (run c06). Balanced after the sizing to 0.2 ns, it read
0.640 ns, with the feature branch 0.25 ns under the regression's after routing (run
c07). At 0.1 ns the routed layout reads 0.534 ns of core skew and 2.384 ns of insertion
at the slow corner, with the port registers within 0.146 ns of the mean, and 2.213 ns of
insertion and 0.153 ns of skew for the AXI clock (run c08).

In the two-bank outline the lane registers lie in the strips across the band, and the
trunk runs north from the ``core_clk`` pin along the west edge and then east to their
centre. The unit branches are balanced to 0.1 ns between branch means after the sizing,
as in the compact outline. In the release build (run t04) the core tree has 2.299 ns of
insertion and 0.312 ns of skew at the slow corner, the AXI tree 2.339 ns and 0.180 ns,
and the port registers lie within 0.062 ns (core) and 0.115 ns (AXI) of their domain's
mean. In release 3.2's build (run t08) the figures are 2.263 ns and 0.345 ns for the
core, 2.164 ns and 0.125 ns for the AXI tree, and 0.124 ns and 0.091 ns for the port
registers.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5 straps and TopMetal1
straps, with the block's supply pins on TopMetal1 for the chip's TopMetal2, which the
block leaves free. Each macro gets Metal5 straps across its Metal4 supply pins. Static
drop is at most 3% on each rail, fed at the points where the chip's TopMetal2 straps
would cross. Each level has its own feed-point file. The two-bank level's
(``signoff/edisto_sr_125_two_bank.feeds.toml``) holds 270 VDD and 243 VSS points on
TopMetal1, written by ``make feeds`` from the first routed layout.

Release 1.4 as a metal-only ECO
-------------------------------

Release 1.4 added ``STATUS.LIMITED`` (bit 4, sticky, W1C) as a metal-only ECO on release
1.3's final database (commit 0c49148), fill included, made from the spare cells that
release 1.3 placed. The flag is now part of the RTL, the model and the bench, and the ECO's stage,
patches and configuration have left the build. Release 1.4 rebuilds from commit
9028567, and the files and ``make`` targets named below are those of that commit. The
rest of this section is the record of the ECO.

The ECO added, removed, moved or resized no cell. It connected spare and existing pins
to new or existing nets and routed the changed nets again, so the base layers stayed
those of release 1.3 and only metal and via masks changed.

The function is release 1.3's RTL with ``eco/rtl.patch``, which ``make eco2-src``
applies to a copy of the sources in ``build/edisto_sr_eco2/src``. The ECO's bench runs
on that copy, and the ECO's routed netlist must be equivalent to it. The patch gives the
overlap-add one output and the registers one flop:

::

    detail_clamped = combining & (first_clamped | (pass_two_rows & second_clamped))
    status_limited <= detail_clamped | (status_limited & !(write_status & req_wdata[4]))

``status_limited`` sits on ``control_clk`` with the other sticky bits, so
``detail_clamped`` also joins the enable of ``u_control_gate``. A register read of
``STATUS`` returns it as bit 4.

The stage is ``eco/eco2.tcl``, run by ``make eco2``. Besides the final database, DEF,
netlist and parasitics it writes three lists into ``build/edisto_sr_eco2``. The change
list ``reports/eco2_changes.csv`` has every spare taken, net created, pin moved and
``dont_touch`` cleared. ``reports/spares_used.csv`` names the spares in use, and the
spare checks read it. ``scan_chains_eco.txt`` is the new chain order.

Terms in the netlist
~~~~~~~~~~~~~~~~~~~~

Release 1.3's netlist is flat, and synthesis and repair gave most of its nets made-up
names, so the stage cannot find the clamp and decode terms by name.
``eco/find_terms.py`` finds them by function. It sets the registers of the combine stage
and of the register decode to 16,384 random states at once, evaluates every net in the
cones of the registers that use a term, and compares each net with the term as the RTL
computes it. A net matches if it equals the term, in the polarity asked for, on every
state, and of several matches the one with the fewest loads is taken. ``make
eco2-terms-bad`` searches with a limit one too high and with a register access that never
happens, and passes only if the search fails. On release 1.3's netlist it found
(``build/edisto_sr_eco2/terms.log``):

.. list-table::
   :header-rows: 1

   * - Term
     - Net
     - Loads in release 1.3
   * - First sample clamped, inverted
     - ``u_overlap._0929_``
     - 2
   * - Second sample clamped
     - ``u_overlap._1161_``
     - 7
   * - Register access
     - ``net12349``, the output of a repair buffer (``u_regs._0012_`` and ``net10426``
       match too, with 2 and 8 loads)
     - 1
   * - Write to ``STATUS`` with ``cfg_wstrb[0]``, inverted
     - ``u_regs._0653_``
     - 3

The other nets are found by instance. ``combining`` is the enable of
``u_overlap.u_first_pack_gate`` (net ``_2740_``), and ``combining & pass_two_rows`` is
the enable of ``u_overlap.u_second_pack_gate`` (``u_overlap.u_second_pack_gate._01_``).
The old enable of ``u_regs.u_control_gate`` is ``u_regs.u_control_gate._04_``, and bit 4
of ``u_axil.req_wdata`` and bits 2 to 4 of ``u_axil.read_address`` are register outputs
(``_0484_`` and ``_0462_`` to ``_0464_``).

Event
~~~~~

The event is taken in the combine stage, in the cycle in which the packer takes the two
clamped pixels. The second pixel is written only in a pass over two rows, and in the
first and the closing pass its clamp term comes from sums that are never written, so it
must be masked. The enable of ``u_second_pack_gate`` is exactly ``combining &
pass_two_rows``, so one ``a22oi`` forms the inverted event from the two gate enables and
the two clamp terms. The first term is taken in the inverted form in which the search
found it, through a spare inverter. Both cells are in ``spare_c25``, at the overlap-add.
The inverted event then runs about 1.2 mm west to ``u_regs`` through four ``buf_4``
repeaters, in ``spare_c25``, ``spare_c24``, ``spare_c07`` and ``spare_c32``.

Flag, clear and read
~~~~~~~~~~~~~~~~~~~~

The flag is the spare flop ``spare_c31_00_sdfrbpq_1``. Its clear goes to the nearest
core reset net of ``u_regs`` with a free load (``net7524``), and its scan enable to the
nearest net of the scan-enable tree with one (``net4305``). An inverter on
``req_wdata[4]`` and an ``o21ai`` with the inverted ``STATUS`` write give the held flag,
inverted, and a ``nand2`` of that and the inverted event drives the flag's D. An event in
the cycle of a clear therefore leaves the bit set, as for the other sticky bits.

The read changes the D input of ``u_regs.ack_rdata[4]`` to its old value
(``u_regs._0189_``) or the flag when a register access reads index 1. The response
register loads only for reads (the enable of ``u_response_gate`` holds ``!req_write``),
so the index can come from the read address alone, and the stage needs neither the
write address nor the request's direction. Register access needs the idle state and a
table read completes in the table state, so the two are never high together. The upper
table halves at 0x1004, 0x2004 and 0x8004, whose bits 4 to 2 are those of ``STATUS``,
and refused reads therefore never show the bit. A ``nor2`` of address bits 4 and 3, an
``and2`` of register access and bit 2 and a second ``and2`` form the select, and an
``a21oi`` with an inverter forms the new D.

Clock of the flag
~~~~~~~~~~~~~~~~~

``control_clk`` only runs while ``control_active`` is high, so an event alone would find
``u_control_gate`` shut. The gate's enable becomes ``control_active`` or the event,
through a spare inverter on the old enable and a ``nand2`` with the inverted event. The
two cells are in ``spare_c11``, the cluster beside the gate. The gate hangs on the free
registers' tree and sees the clock 1.40 ns after the edge at the slow corner, against
2.07 ns at the combine stage, and the event arrives late in the cycle, so this enable is
the ECO's one tight path. Formed by a spare OR in ``spare_c31`` beside the flag, the
enable had to be driven about 240 um to the gate with a slow slew, and the flow's timing
read -0.02 ns there (run e12).

A new sink must keep the core skew within 0.6 ns on both sides. Release 1.3's core sinks
arrive from 1.841 ns (the dictionary's clock pin) to 2.367 ns at the slow corner, so a
new sink may arrive from 2.367 - 0.6 = 1.767 ns to 1.841 + 0.6 = 2.441 ns. The stage
takes the leaf of ``control_clk`` nearest the flag with fewer than eight loads whose
arrival lies in that window, and refuses to go on if there is none. The leaf is
``clknet_leaf_4_u_regs__0002_``, with its driver 37 um from the flag and six loads. It
arrives at 2.205 ns, measured on release 1.3's layout before the ECO was routed.

Scan
~~~~

Six core chains of release 1.3 have 815 flops and one, chain 3, has 814. The flag joins
chain 3, so every core chain has 815 flops and a full load still takes 815 cycles. The
stage puts it into the link of chain 3 nearest to it, between
``u_order_gate.hold[0]`` and ``u_order_gate.open_q`` (133 um of links), and moves two scan
inputs: the flag's takes the Q net of ``hold[0]`` and that of ``open_q`` takes the
flag's Q. No spare clock gate is used, so no gate's test enable has to join
``scan_en``.

Spare cells in use
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Spare cells
     - Cluster
   * - Event
     - ``inv_1`` on the first clamp term, ``a22oi_1``
     - ``spare_c25``
   * - Repeaters of the event
     - four ``buf_4``
     - ``spare_c25``, ``spare_c24``, ``spare_c07``, ``spare_c32``
   * - Enable of ``u_control_gate``
     - ``inv_1`` on the old enable, ``nand2_1``
     - ``spare_c11``
   * - Flag and its next state
     - ``sdfrbpq_1``, ``inv_1`` on ``req_wdata[4]``, ``o21ai_1``, ``nand2_1``
     - ``spare_c31``
   * - Read select
     - ``nor2_1`` and ``and2_1``, then ``and2_1``
     - ``spare_c31``, then ``spare_c32``
   * - Response bit 4
     - ``a21oi_1``, then ``inv_1``
     - ``spare_c31``, then ``spare_c32``

That is 17 of the 980 spares, from six clusters: ``spare_c25`` and ``spare_c24`` in the
overlap-add's region, ``spare_c07`` in the regression's, ``spare_c31`` and ``spare_c32``
in that of ``u_regs`` and ``spare_c11`` in the search's. The other 963 stay tied. The
stage clears the ``dont_touch`` of each spare it takes and of the tie nets that the
spare's inputs come off, 17 of the 245 tie nets.

Every connection must keep its net within the fanout limit of 8, and the stage refuses a
connection to a net that already has eight loads. After the ECO two existing nets are at
the limit, the second clamp term ``u_overlap._1161_`` and the scan-enable net
``net4305``, each 7 before. The clock leaf and the reset net have 7, and no new net has
more than 3 (the flag's output).

Timing
~~~~~~

The event's path ends at the gate's enable. It starts at the combine stage's
``u_overlap.combine_read``, runs through the clamp logic to the second clamp term, which
goes to the ``a22oi`` without a buffer, and through the four repeaters to the
``nand2``. In the sign-off's timing of run e13, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - ns
   * - Clock at ``u_overlap.combine_read``
     - 2.069
   * - Second clamp term (``u_overlap._1161_``)
     - 8.470
   * - Inverted event (``a22oi``)
     - 8.716
   * - After the four repeaters
     - 9.753
   * - Arrival at ``u_regs.u_control_gate.u_cell/GATE``
     - 10.017
   * - Next edge 9.43 plus the gate's clock 1.401
     - 10.831
   * - Required, after 0.300 of uncertainty, 0.055 of reconvergence and 0.250 of setup
     - 10.336
   * - Slack
     - +0.319

The flow's own timing of the routed ECO reads +0.46 ns on this path. The flag's D has
+1.22 ns there, because its clock arrives later, behind the gate and the leaf.

The new short paths are the two scan links, the three inputs of the ``o21ai`` into the
flag and the two into the ``a21oi`` before ``ack_rdata[4]``. The stage times each at the
fast corner on placement estimates and puts a spare delay cell in front of an endpoint
that has less than the routing stage's margin of 0.08 ns, counting the cells per path.
The clusters of ``u_regs`` hold only one delay cell each, so ``spare_c30``, ``spare_c22``
and ``spare_c23`` supply after them. No path needed one. The least hold was 0.134 ns, at
the flag's scan input, and the routed layout gives 0.13 ns there in the flow's timing.

Routing and its bound
~~~~~~~~~~~~~~~~~~~~~

The stage takes out the wires of every net whose pins changed, routes those nets
incrementally with the routing stage's layer adjustments and routes them in detail. The
antenna check found no violation, so no spare diode was used. The stage then compares
every cell's master, place, orientation and status with release 1.3's database and stops
on any difference.

The sign-off of the ECO (``signoff/edisto_sr_eco2.toml``) holds the base layers, pins,
pin order and outline of release 1.3's final DEF, allows no cell added, removed, moved
or resized, and bounds the nets routed again:

.. list-table::
   :header-rows: 1

   * - Nets that may be routed again
     - Count
   * - New signal nets
     - 17
   * - Existing signal nets whose pins change
     - 16
   * - Tie nets of the six clusters that supply spares, seven each
     - 42
   * - A neighbour for each new net, which the router may move aside
     - 17
   * - Bound (``nets_rerouted``)
     - 92

The first three rows are the plan's counts of the nets it changes or may change, and the
last allows one neighbour per new net. The bound was written down after the stage's first
two trial runs (runs e12 and e13, record "Runs e12 to e14: the ECO stage of release
1.4"), where run e13 measured 60 nets, and not before the first run. It is derived from
the plan's counts alone, not from those runs. The 60 nets are the 33 signal nets, the 17
tie nets that lost a load and 10 neighbours.

Power
-----

Full load is the sustained all-textured workload. The 32 search multipliers and their
adder trees switch every cycle there, and they are most of the standard-cell power. Full
load must stay under 16.7 mW, release 1.1's 14.2 mW scaled by 125/106. The idle scene
(clocks running, no valid input) must stay under 15% of full load, and the
quarter-textured scene at the 20 frames/s pixel rate under 45%. The held bench runs that
scene at one pixel every 69 cycles, which at 125 MHz is 23.6 frames/s and faster than
the 81.4 cycles of 20 frames/s. The quarter scene is therefore also run at 81 cycles a
pixel (20.0 frames/s at 125 MHz) on the rate top ``tb/edisto_sr_tb_rate.sv``
(``+test=quarter +source_interval=81``, run ``quarter81``), and both quarter ratios are
judged against 45%.
Every register bank with an enable uses a clock gate, and SRAM enables are low whenever
a macro is idle. Power comes from OpenROAD on the routed design with activity from four
testbench runs at 8.0 ns of at most 50,000 cycles each (workload, idle, quarter and
quarter81). Because the window lags by a row, each run's power window opens after the
first patch row, at a time that the run prints (``quarter81`` prints the quarter run's
figure), and the power report states the window. On release 2.0's routed layout (run
s08), with full load at 13.109 mW of standard-cell power, idle is 5.81% of full load,
quarter-textured 38.64% at 69 cycles a pixel and 35.11% at 81, with 98.00% of the flops
gated. On release 3.0's routed layout (run t04), with full load at 12.776 mW of
standard-cell power, idle is 5.46%, quarter-textured 38.05% at 69 cycles a pixel and
34.48% at 81, with 97.82% of the flops gated. On release 3.2's (run t08), with full load
at 13.413 mW, idle is 4.86%, quarter-textured 38.38% at 69 cycles a pixel and 34.77% at
81, with 97.89% of the flops gated.
