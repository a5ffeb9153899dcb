Ocotillo-MCDI interface
=======================

The block ``mcdi`` takes three luma fields and the vectors of the last field
over one 64-bit fetch stream, and returns each block's pixels of field n
together with the interpolated missing line (a pixel pair a transfer), and the
block's two motion vectors. Configuration is written over AHB-Lite on the
fabric clock. This page gives everything that can be seen at the ports and the
registers, in enough detail to build a reference model and a testbench from.

Terms
-----

Field n is the field being deinterlaced. Fields n-1 and n+1 have the opposite
parity, and field n-2 has the same parity as n. A field is ``4H`` lines of
``8W`` pixels, where ``W`` is the width in blocks (1 to 90) and ``H`` the height
in block rows (1 to 72). Block ``(r, b)`` covers lines ``4r`` to ``4r+3`` and
pixels ``8b`` to ``8b+7`` of field n. Pixels are 8-bit unsigned.

The missing line ``y`` of field n is the frame line between field lines ``y``
and ``y+1`` in a top field (parity 0), and between ``y-1`` and ``y`` in a bottom
field (parity 1). In both cases it is line ``y`` of fields n-1 and n+1, so the
search and the interpolator address all four fields with the same line index.

A vector is 16 bits, ``dy`` in ``[15:8]`` and ``dx`` in ``[7:0]``, both two's
complement, in pixels and field lines. The search reads field n-1 at ``p - v``
and field n+1 at ``p + v``.

We write ``cur``, ``prev``, ``next`` and ``old`` for fields n, n-1, n+1 and n-2,
``clampx(x)`` for ``x`` limited to ``0..8W-1`` and ``|a|`` for an absolute value.

Ports
-----

Every output comes from a register, and no input reaches an output without
passing a register. Every latency on this page counts in clock edges, so it
holds for the speed grade ``mcdi_100`` as well, whose ports behave cycle for
cycle as the base's. Two figures depend on the core clock: busy's rise counted
in fab_clk edges from the START (STATUS table) and the first fetch beat counted
in core_clk edges from it (Configuration registers). The
one figure in nanoseconds, the minimum reset length, is set by the fabric clock
and holds for both.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 75 MHz (100 MHz in the speed grade ``mcdi_100``)
   * - fab_clk
     - in
     - 1
     -
     - fabric clock, 66 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fab_rst_n
     - in
     - 1
     - fab_clk
     - fabric reset, active low, asserted asynchronously, released synchronously
   * - fetch_valid, fetch_ready
     - in, out
     - 1, 1
     - core_clk
     - fetch stream handshake
   * - fetch_data
     - in
     - 64
     - core_clk
     - eight pixels (pixel ``8g+k`` in ``[8k+7:8k]``) or two vectors
   * - fetch_tag
     - in
     - 3
     - core_clk
     - destination of the beat (table below)
   * - pix_valid, pix_ready
     - out, in
     - 1, 1
     - core_clk
     - pixel stream handshake
   * - pix_data
     - out
     - 16
     - core_clk
     - ``[15:8]`` field n pixel, ``[7:0]`` interpolated pixel of the missing line
   * - pix_source
     - out
     - 2
     - core_clk
     - source of the interpolated pixel (table below)
   * - vec_valid, vec_ready
     - out, in
     - 1, 1
     - core_clk
     - vector stream handshake
   * - vec_data
     - out
     - 32
     - core_clk
     - ``[31:16]`` forward winner, ``[15:0]`` backward winner of one block
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fab_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata, ahb_hresp
     - out
     - 1, 32, 1
     - fab_clk
     - AHB-Lite slave outputs
   * - pt_in_valid, pt_in_data
     - in
     - 1, 144
     - fab_clk
     - pass-through bus from the memory controller
   * - pt_out_valid, pt_out_data
     - out
     - 1, 144
     - fab_clk
     - pass-through bus to the display engine
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - scan shift enable, test mode (both 0 in functional operation)
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on core_clk, chain 7 on fab_clk

A valid/ready transfer takes place at a rising edge where both are high. A
source keeps valid high and its data still until the transfer. The block
follows that rule on pix and vec, and expects it on fetch. The pass-through
bus has no ready.

Configuration registers
-----------------------

The slave decodes ``ahb_haddr[11:0]``. Only word transfers (``hsize`` 2) at
word-aligned addresses are accepted.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - RO
     - ``[31:0]`` 0x4D434449
     - 0x4D434449
   * - 0x004
     - CTRL
     - WO
     - ``[0]`` START, writing 1 requests a field. Reads as 0.
     - 0
   * - 0x008
     - FIELD
     - RW
     - ``[6:0]`` width W in blocks, ``[14:8]`` height H in block rows, ``[16]`` parity (0 top, 1 bottom)
     - W 90, H 60, parity 0
   * - 0x00C
     - GLOBAL
     - RW
     - ``[15:0]`` global vector
     - 0
   * - 0x010
     - THRESH
     - RW
     - ``[7:0]`` still threshold, ``[15:8]`` agreement threshold
     - still 6, agreement 2
   * - 0x014
     - COST
     - RW
     - ``[15:0]`` cost threshold
     - 2048
   * - 0x018
     - STATUS
     - RO, W1C
     - ``[0]`` busy, ``[1]`` pending, ``[8]`` start_error, ``[9]`` abort, ``[10]`` done
     - 0
   * - 0x01C
     - BLOCKS
     - RO
     - ``[13:0]`` blocks of the last completed field
     - 0

Bits not listed read as 0 and ignore writes. Writes to ID and BLOCKS, and to
the RO bits of STATUS, are ignored with an OKAY response. Writing 1 to a W1C
bit clears it. A bit that is set in the cycle in which a write of 1 to it
completes stays set. A read that follows a write to the same register returns
the written value.

STATUS bits:

* busy is the core's running flag, synchronized: 1 from the start of a field
  until its last pixel pair and vector have been sent.
* pending is 1 while a start request is in its handshake (from the START write
  until the core's acknowledge has fallen).
* start_error is set by a START write that is refused: while pending is 1, while
  the fabric sees the core in reset, or when FIELD holds a width outside 1..90
  or a height outside 1..72. A refused START changes nothing else. The fabric
  samples core_rst_n through a two-stage synchronizer, so it sees the core in
  reset from the second or third fab_clk rising edge after core_rst_n falls
  until the second or third edge after it rises. A START whose data phase ends
  at the first or second edge after the fall is accepted, and the reset then
  cuts its handshake and sets abort. A START whose data phase ends at the first
  or second edge after the rise is refused, and one that ends at the third may
  be refused.
* abort is set when a core reset cuts a pending handshake or a field that has
  not completed: for a pending handshake one fab_clk cycle after the fabric
  sees the reset, for a field one cycle later.
* done is set when a field completes. BLOCKS is loaded at the same time. A
  field completes at the core_clk edge that takes the last of its pixel pairs
  and vector words, so a core reset after that edge leaves done set, BLOCKS
  loaded and abort clear.

The bits follow the core through two-stage synchronizers. The table gives each
change in fab_clk edges, the first edge after the event counting 1, as
simulated at every phase of the two clocks (runs r418 and r423; at 100 MHz runs
r420 and r423). A synchronizer that samples its input late adds one edge.

.. list-table::
   :header-rows: 1

   * - event
     - STATUS
     - fab_clk edges
   * - the data phase of an accepted START ends
     - pending rises
     - at that edge
   * - the core's acknowledge falls
     - pending falls
     - 3
   * - the field starts (the core leaves idle)
     - busy rises
     - 2, which is 9 to 11 after the START at 75 MHz, 8 or 9 at 100 MHz
   * - the core edge that takes the field's last transfer
     - busy falls
     - 2 or 3
   * - the core edge that takes the field's last transfer
     - done rises, BLOCKS loads
     - 3
   * - core_rst_n falls
     - a START is refused
     - from 3
   * - core_rst_n falls
     - abort, for a pending handshake or for a field
     - 3 or 4
   * - core_rst_n rises
     - a START is accepted
     - from 3

At a field's start pending can fall a cycle before busy rises, and at its end
busy can fall a cycle before done rises, so a read can show busy, pending and
done all 0 for one or two fab_clk cycles at either end. Software therefore waits
for done or abort, not for busy to fall.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY.

* A write completes with zero wait states. The register takes ``ahb_hwdata`` at
  the end of the data phase.
* A read has one wait state. In the first data-phase cycle ``ahb_hreadyout`` is
  low. In the second it is high and ``ahb_hrdata`` holds the register as it
  stood in the first.
* An address above 0x01C, an address with ``[1:0]`` not zero, or ``hsize`` other
  than 2 gets the two-cycle ERROR response: ``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high.
  Nothing is written. The slave drives 0 on ``ahb_hrdata`` in both cycles of
  an ERROR response, to a read as to a write.
* ``ahb_hrdata`` is 0 outside a read's last data-phase cycle, and ``ahb_hresp``
  is low outside an ERROR response.
* While ``ahb_hready`` is low (another slave's wait state) no address phase is
  taken.

Starting a field
~~~~~~~~~~~~~~~~

A START that is not refused copies FIELD, GLOBAL, THRESH and COST into a
shadow and raises the request. The shadow stays still until the handshake
ends, so writes after START change only the live registers. The core takes a
request only while it is idle. It then captures the shadow and raises its
acknowledge, the fabric drops the request, and the core drops the acknowledge.
The field starts two core cycles after the core sees the request fall,
provided that no fabric reset is seen in that time. A START written while a
field runs is therefore queued and starts the next field when the current one
completes. A second START while one is pending is refused (start_error).

With the core idle, the first fetch beat is taken 12 or 13 core_clk edges
after the fab_clk edge that ends the START's data phase (13 or 14 at 100 MHz),
and one edge later where a synchronizer samples late (runs r420 and r423). The
upstream may present the first beat at any time.

Fetch stream
------------

Each field arrives as a fixed sequence of beats. The tag names the beat's
destination.

.. list-table::
   :header-rows: 1

   * - tag
     - destination
     - content
   * - 0
     - PREV
     - eight pixels of one line of field n-1
   * - 1
     - NEXT
     - eight pixels of one line of field n+1
   * - 2
     - CUR
     - eight pixels of one line of field n
   * - 3
     - OLD
     - eight pixels of one line of field n-2
   * - 4
     - VEC
     - ``[15:0]`` last field's forward vector, ``[31:16]`` last field's backward vector of one block, ``[63:32]`` ignored

Tags 5 to 7 are not used.

The field begins with a preamble of ``W`` VEC beats, the last field's vectors of
blocks ``(0, 0)`` to ``(0, W-1)``. Then, for each block row ``r`` from 0 to
``H-1`` and each column group ``g`` from 0 to ``W-1``, group ``(r, g)`` carries
pixels ``8g`` to ``8g+7`` of:

* 16 PREV beats, field n-1 lines ``4r-6`` to ``4r+9`` in that order;
* 16 NEXT beats, field n+1 lines ``4r-6`` to ``4r+9``;
* 5 CUR beats, field n lines ``L0`` to ``L0+4``, where ``L0`` is ``4r`` in a top
  field and ``4r-1`` in a bottom field;
* 5 OLD beats, field n-2 lines ``L0`` to ``L0+4``;
* 1 VEC beat, the last field's vectors of block ``(r+1, g)``. In the last row
  its content is ignored.

Every line index is clamped to ``0..4H-1`` by the upstream, so in the last row
of a top field the line below the field repeats the last line, and in the
first row of a bottom field line -1 repeats line 0. A group is 43 beats. Within
a group the beats of one destination come in line order, and the five
destinations may be interleaved in any way. A field is ``W + 43WH`` beats.

The VEC beats are sent in every field. In the first field after a core reset
their content is ignored.

The block holds ``fetch_ready`` low while it is in reset, while no field runs,
and whenever the beat's ring slot is still in use (see Resource sharing). A CUR
or OLD beat takes two cycles, so ``fetch_ready`` is low in the cycle after such a
beat. The exact cycles in which ``fetch_ready`` is high are not specified. The
upstream must not depend on them.

Output streams
--------------

For every block, in raster order of blocks (row by row, left to right), the
block sends 32 pixel pairs and one vector word. The pixel pairs of block
``(r, b)`` come line by line, ``y`` from ``4r`` to ``4r+3``, and within a line
``x`` from ``8b`` to ``8b+7``. Each pair is ``{cur(x, y), I(x, y)}`` with its source
code. The vector word is ``{F, B}``, the block's forward and backward winners.

The two streams are independent, and a stall on one does not reorder the
other. While the pixel sink stalls, the vector stream runs on by four blocks
(or to the field's end). While the vector sink stalls, the pixel stream runs on
by one block, or by two where the second ends a block row. The search then
waits until the stalled stream moves (runs r420 and r423).

A sink may couple the streams, as a DMA that writes both may do. It may take a
block's vector word only after the block's pixel pairs, or hold a block's
pixel pairs until its vector word has been taken. Neither deadlocks the block.
With a vector sink that takes each word when it is offered, a block's vector
word leaves before its first pixel pair, since its label waits for its right
neighbour's winners, so the second coupling never holds anything. The first
costs no throughput at any size measured (run r423).

.. list-table::
   :header-rows: 1

   * - pix_source
     - name
     - interpolated pixel comes from
   * - 0
     - blend
     - the rounded mean of field n-1 at ``p - B`` and field n+1 at ``p + F``
   * - 1
     - previous
     - field n-1 at ``p - B``
   * - 2
     - next
     - field n+1 at ``p + F``
   * - 3
     - spatial
     - field n (edge-directed), or field n-1 at ``p`` in a still area

Previous always means field n-1 displaced by the backward winner. A still-area
pixel is labelled spatial, so a chroma path that follows previous never takes
an undisplaced pixel. Revision ``mcdi_compact_eco`` labels a still-area pixel
previous where the backward winner is zero (see Interpolation).

Search
------

Predictors
~~~~~~~~~~

Block ``(r, b)`` has six predictors, in this order:

.. list-table::
   :header-rows: 1

   * - index
     - predictor
     - replaced by zero when
   * - 0
     - zero vector
     -
   * - 1
     - left: forward winner of ``(r, b-1)``
     - ``b = 0``
   * - 2
     - global: the GLOBAL register
     -
   * - 3
     - upper: backward winner of ``(r-1, b)`` in this field
     - ``r = 0``
   * - 4
     - right: last field's forward vector of ``(r, b+1)``
     - ``b = W-1``, or the first field after a core reset
   * - 5
     - below: last field's backward vector of ``(r+1, b)``
     - ``r = H-1``, or the first field after a core reset

Each predictor is clamped component by component, ``dx`` to ``-62..62`` and
``dy`` to ``-5..5``. Predictors are not merged when equal.

Candidates and validity
~~~~~~~~~~~~~~~~~~~~~~~

Predictor ``P`` gives 15 candidates ``k = 0..14``, with ``dy = P.dy + k/5 - 1`` and
``dx = P.dx + (k mod 5) - 2`` (integer division). The schedule index of a
candidate is ``15 * predictor + k``, 0 to 89.

A candidate ``v`` is valid when both its footprints lie in the field:
``8b - |v.dx| >= 0``, ``8b + 7 + |v.dx| <= 8W - 1``, ``4r - |v.dy| >= 0`` and
``4r + 3 + |v.dy| <= 4H - 1``. The zero vector is always valid.

Costs
~~~~~

Over the 32 pixels ``p = (x, y)`` of the block, with ``c = cur(x, y)``,
``m = prev(x - v.dx, y - v.dy)`` and ``q = next(x + v.dx, y + v.dy)``:

* ``SAD_bwd = sum |c - m|``, ``SAD_fwd = sum |c - q|``, ``SAD_cross = sum |m - q|``;
* ``cost_fwd = SAD_fwd + SAD_cross`` and ``cost_bwd = SAD_bwd + SAD_cross`` (at
  most 16,320);
* an invalid candidate has both costs 0xFFFF.

The forward winner ``F`` is the candidate with the least ``cost_fwd``, and the
backward winner ``B`` the one with the least ``cost_bwd``. Ties go to the lower
schedule index. ``costF`` and ``costB`` are those least costs. Since the zero
vector is valid, both winners are always valid.

Labels
~~~~~~

The distance of two vectors is ``d(u, v) = |u.dx - v.dx| + |u.dy - v.dy|``. The
neighbours of ``(r, b)`` are its left ``(r, b-1)`` when ``b > 0``, its right
``(r, b+1)`` when ``b < W-1``, and its upper ``(r-1, b)`` when ``r > 0``, all of the
same field. With the agreement threshold ``A`` and the cost threshold ``C``:

1. If ``min(costF, costB) > C``, the block is unreliable.
2. Otherwise, if ``d(F, B) <= A``, it is consistent.
3. Otherwise let ``nf`` count the neighbours ``n`` with ``d(F, F_n) <= A``, and
   ``nb`` those with ``d(B, B_n) <= A``. The block is covered if ``nb > nf``,
   uncovered if ``nf > nb``, and when they are equal covered if
   ``costB <= costF`` and uncovered otherwise.

Revision ``mcdi_meco`` changes rule 2 alone, which there reads: otherwise, if
``d(F, B) <= A`` and both ``costF`` and ``costB`` are at most ``C``, the block
is consistent. Rules 1 and 3 are the same, and no register, port or latency
changes. For example, a block with ``F = B`` and costs of 300 (``costF``) and
2,500 (``costB``) against ``C = 2048`` is consistent in the released block, but
in ``mcdi_meco`` it goes to the neighbour vote of rule 3. If as many neighbours
agree with ``F`` as with ``B``, it is uncovered, because ``costB > costF``.

Interpolation
~~~~~~~~~~~~~

For each pixel ``(x, y)`` of the block, ``I(x, y)`` and the source code are:

.. list-table::
   :header-rows: 1

   * - label
     - I(x, y)
     - code
   * - consistent
     - ``(prev(x - B.dx, y - B.dy) + next(x + F.dx, y + F.dy) + 1) >> 1``
     - 0
   * - covered
     - ``prev(x - B.dx, y - B.dy)``
     - 1
   * - uncovered
     - ``next(x + F.dx, y + F.dy)``
     - 2
   * - unreliable
     - still or edge-directed, below
     - 3

In an unreliable block let the lines around the missing pixel be ``a = y`` and
``e = min(y+1, 4H-1)`` in a top field, or ``a = max(y-1, 0)`` and ``e = y`` in a
bottom field. With the still threshold ``S``:

* If ``|cur(x, a) - old(x, a)| <= S`` and ``|cur(x, e) - old(x, e)| <= S``, the
  pixel is still and ``I = prev(x, y)``.
* Otherwise, for ``d`` in the order 0, -1, +1, let ``u_d = cur(clampx(x + d), a)``,
  ``w_d = cur(clampx(x - d), e)`` and ``diff_d = |u_d - w_d|``. The first ``d`` with
  the least ``diff_d`` is taken, and ``I = (u_d + w_d + 1) >> 1``.

Example: a block with ``F = B = (dy 0, dx 3)`` and costs 300 and 310 against
``C = 2048`` is consistent, and each missing pixel is the rounded mean of
``prev(x-3, y)`` and ``next(x+3, y)``, with code 0.

Revision ``mcdi_compact_eco`` changes the code of one case. A still pixel of an
unreliable block whose backward winner ``B`` is ``(0, 0)`` is sent with code 1
(previous), since ``prev(x, y)`` is then field n-1 at ``p - B``, which is what
a chroma path that follows code 1 takes. With any other ``B`` it keeps code 3.
``I(x, y)``, the vector word, every other code, the registers, ports and
latency are the same. For example, an unreliable block (costs 3,000 and 2,900
against ``C = 2048``) with ``B = (0, 0)``, and a pixel whose two differences
against field n-2 are 2 and 1 against ``S = 4``, gives ``I = prev(x, y)`` with
code 1 (code 3 in ``mcdi_compact``). The same block with ``B = (dy 0, dx 1)``
gives code 3, and so does a pixel of it that is not still.

Field end
~~~~~~~~~

The field completes when the last block's last pixel pair and its vector word
have been sent. The core then returns to idle, sets done and BLOCKS
(``W * H``), and takes the next pending request.

Resource sharing
----------------

Where two requests can meet on one place, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - window and field ring slots
     - a fetch beat for group ``L`` and a search or interpolator read of group ``L-32``
     - The beat waits (fetch_ready low) until no block of the search or the interpolator still reads group ``L-32``. Group ``L = rW + g`` goes to slot ``L mod 32``.
   * - start of a block row
     - the first beat of row ``r`` and the search of row ``r-1``
     - The beat waits until the search has scored every block of row ``r-1``.
   * - vector memories, port 0
     - a VEC beat and a winner write
     - The winner write goes first. The beat waits a cycle.
   * - vector half-words
     - last field's vectors (low half) and this field's winners (high half) of one word
     - Byte masks keep the halves apart. Neither write changes the other half.
   * - window and field memories, port 1
     - region loads, the current-block load and the interpolator
     - Order is free. Each read is of data already written, so the outcome does not depend on the order.
   * - a word written and read in one cycle
     - port 0 write and port 1 read of one address
     - Never happens, because of the ring rule above.
   * - configuration
     - a write to FIELD, GLOBAL, THRESH or COST in any cycle after START
     - Changes only the live register. The running or pending field uses the shadow.
   * - START
     - a START while pending, while the core is in reset, or with a bad FIELD
     - Refused, start_error set.
   * - START during a field
     - a START while busy and not pending
     - Accepted and queued. The field starts when the running one completes.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the other domain sees
     - ports while asserted
   * - core_rst_n
     - the whole core domain: the running field, the fetch, search and output pipelines, the first-field flag (set)
     - The fabric drops a pending request and sets abort if a request was pending or a field had started and not completed. busy falls.
     - fetch_ready, pix_valid and vec_valid low
   * - fab_rst_n
     - registers, shadow request, status, pass-through valid bits (the shadow data and pass-through data registers have no reset)
     - A handshake in progress is abandoned by the core, which stays idle. A running field continues to its end (see below for its done).
     - ahb_hreadyout high, ahb_hresp low, ahb_hrdata 0, pt_out_valid low

core_rst_n is asserted asynchronously and released through a two-stage
synchronizer, so the core leaves reset two core_clk edges after the pin rises.
fab_rst_n is asserted asynchronously and must be released synchronously to
fab_clk. While it is low the fabric takes no AHB transfer and no pt_in beat,
so no register is written and ``pt_out_data`` keeps the last beat that reached
it. The fabric logic takes the reset directly, so an AHB transfer and a pt_in
beat in the first cycle after it rises are taken. Each domain samples the
other's reset through a two-stage synchronizer.

Each reset must be held for at least 64 ns, four fab_clk periods, with both
clocks running. That covers the other domain's synchronizer of the reset and
the two-stage synchronizers of the start handshake.

A field that runs on through a fabric reset sets done only if it completes
from the third core_clk edge after fab_rst_n rises. One that completes while
fab_rst_n is low, or at either of the first two core_clk edges after it rises,
sets no done. busy reads 0 until the second fab_clk edge after the release, so
a START written before then is queued behind the field that survived the
reset. A core reset while fab_rst_n is low, or before the second fab_clk edge
after it rises, may leave abort clear, because the fabric has not yet seen the
core busy.

After a core reset the upstream restarts the fetch stream at the preamble of a
new field, and software writes START again. The first field after a core reset
ignores the last field's vectors.

In test_mode the reset synchronizers are bypassed, so each reset acts directly
on the registers it clears; the other domain still samples its level through
the two-stage synchronizer, so a START whose data phase ends at the first or
second fab_clk edge after core_rst_n rises is refused as in functional mode
(runs r420 and r423).

Pass-through
------------

``pt_in_valid`` and ``pt_in_data`` pass two fab_clk register stages, so
``pt_out_valid`` at edge ``t+2`` equals ``pt_in_valid`` at edge ``t``. The data
registers load only with a valid beat, so ``pt_out_data`` holds the data of the
last valid beat that has reached the output. The valid bits are cleared by
fab_rst_n. The data is not, and reads as unknown until the first beat arrives.

Throughput
----------

With an always-valid upstream and always-ready sinks, a field of two or more
blocks takes at most 231 core cycles a block, measured from the first fetch
beat taken to the last pixel pair sent, divided by ``W * H``. That is the
budget for 480i60 (75 MHz / (5,400 blocks x 59.94 Hz)) and 576i50. The real-time
sizes 90 x 60 and 90 x 72 take 107.2 cycles a block, and 2 x 1, the slowest
field of two blocks, takes 210. A field of one block cannot overlap the fill
before its search with the interpolation after it, and takes 234 cycles (run
r423).
