=========================
Nusakan-XIP specification
=========================

Nusakan-XIP decrypts and authenticates the instructions that the secure-boot
microcontroller executes in place from octal-SPI flash. It sits between the core's
instruction fetch (AHB-Lite) and the flash controller (AXI4). Every 32-byte flash line is
AES-128 counter-mode ciphertext with a 64-bit truncated GCM tag, and the tags are kept in
a separate tag region of the flash. Decrypted lines are held in an 8 KB line cache and
their tags in a tag cache. A missed line is passed to the core as it arrives, marked as
poisoned, and the core executes none of it until the engine releases the line after the
tag compare.

The block is hardened as one flat level (``nusakan_xip``) in IHP SG13G2 with eight SRAM
macros and about 29,000 standard cells. Two revisions are delivered: ``base`` with one
authenticated region, and ``ab`` with a second region for an A/B update image, which is
built inside the base outline.

Everything seen at the ports and registers is specified in the document *Nusakan-XIP
interface*. This document gives the architecture and derives its sizes and margins.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - ``clk_core``
     - 133 MHz (7.5 ns), set by the 256-word macros
   * - ``clk_cfg``
     - 66.5 MHz (15 ns), ``clk_core`` divided by two, synchronous
   * - timing corners
     - setup at slow (1.08 V, 125 C) with 5% OCV, hold at slow and fast
   * - clock uncertainty
     - setup 0.22 ns, hold 0.05 ns
   * - modes
     - ``func``, and ``shift`` at 25 MHz with full scan in eight chains
   * - line rate, sequential misses, tags cached
     - 36 ``clk_core`` cycles a line (118 MB/s)
   * - flash beat to fetch port
     - 4 cycles
   * - last beat to release
     - 12 cycles at ``GHASH_DIGIT`` = 32 (20 at 16, 36 at 8)
   * - utilization
     - 51.5% in ``base``, near 56% in ``ab``, in the same outline
   * - static IR drop
     - 3% per rail
   * - routing layers
     - signals Metal1 to Metal5, block grid Metal5 and TopMetal1, TopMetal2 left to the chip

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - module
     - clock
     - function
   * - ``xip_sequencer``
     - ``clk_core``
     - Miss queue, tag-burst and data-burst ordering, AXI4 read master, RREADY pacing,
       release ordering, fault recording, the invalidation sweep and the enable and
       disable sequences. It holds most of the control.
   * - ``xip_aes_engine``
     - ``clk_core``
     - One AES-128 round and one key-expansion step per cycle (``xip_aes_round``,
       ``xip_aes_sbox``, ``xip_aes_key_step``). It produces KS1, KS2 and the tag mask of
       every line, and H when a region is enabled.
   * - ``xip_ghash``
     - ``clk_core``
     - Digit-serial GF(2^128) multiplier, holding H, H^2 and L*H of the region. It
       applies the tag mask and compares the 64-bit tag.
   * - ``xip_line_cache``
     - ``clk_core``
     - Four data ways and the line tag store, DOUT capture registers, compare, way
       select, pseudo-LRU and fill writes.
   * - ``xip_tag_cache``
     - ``clk_core``
     - Two tag ways, their address tags and one LRU bit per set.
   * - ``xip_fetch_port``
     - ``clk_core``
     - AHB-Lite slave, hit pipeline, fill bypass, poison and release outputs, error
       answers.
   * - ``xip_config``
     - ``clk_cfg``
     - AXI4-Lite register file and the enable request.
   * - ``xip_key_store``
     - ``clk_core``
     - Key bus, key registers and the per-word loaded flags.
   * - ``xip_sram_256x64``, ``xip_sram_64x64``
     - ``clk_core``
     - Wrappers of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
       ``RM_IHPSG13_1P_64x64_c2_bm_bist``.
   * - ``xip_clock_gate``
     - both
     - Wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``.
   * - ``xip_reset_sync``
     - both
     - Two-stage reset synchronizer with the port-register reset.

The size parameter ``GHASH_DIGIT`` (d) is the GHASH digit width, 8, 16 or 32 bits. It is
set to the value whose synthesized cell count comes nearest the planned 29,000 cells.
Trial synthesis with the project flow (``make synth``, without the two timing features of
``xip_ghash`` in section *Pipeline and cycle budget*) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``GHASH_DIGIT``
     - cells
   * - 8
     - 21,864
   * - 16
     - 25,059
   * - 32
     - 28,309

``GHASH_DIGIT`` is therefore 32. It is the default of ``nusakan_xip`` and the value the flow
synthesizes. With the timing features, ``make synth`` at commit 48f9ba7 gives 28,285 cells.

GCM line format
===============

Each 32-byte line is one AES-GCM message under its region's key, with no additional data.

* The 96-bit IV is the 64-bit image nonce followed by the 32-bit byte offset of the line in
  its window. Using the offset rather than the bus address keeps an image valid wherever
  its window is placed.
* The counter blocks are J0 = IV || 1 for the tag mask, IV || 2 for KS1 (beats 0 and 1) and
  IV || 3 for KS2 (beats 2 and 3).
* H = E_K(0^128). The line's two ciphertext blocks are C1 (beats 0 and 1) and C2 (beats 2
  and 3), and the length block L carries len(A) = 0 and len(C) = 256.
* The tag is the first 64 bits of GHASH_H(C1, C2, L) xor E_K(J0).
* Tags are stored 8 bytes a line at tag base + (offset / 32) * 8, so one four-beat tag
  burst carries the tags of four consecutive lines.

We evaluate the GHASH as S = (C1 * H xor C2) * H^2 xor L * H, which equals the usual
Horner form. H, H^2 and L * H are computed once when the region is enabled (256 flip-flops
more than H alone), so a line needs two GF multiplies instead of three. The exact byte and
bit order is given in the interface document, section *Byte and bit order*. The reference
model checks its vectors against an independent AES-GCM library.

Caches and address split
========================

Windows are naturally aligned powers of two from 4 KB to 16 MB, so the window offset O of
an address A is A masked to the window size and the cache index can be taken from the
address itself. The 24-bit offset less five line bits and six index bits leaves a 13-bit
line tag, and with the region bit it identifies a line uniquely.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - line cache
     - tag cache
   * - content
     - 8 KB of plaintext, 256 lines
     - 512 line tags (16 KB of image)
   * - organization
     - 64 sets, 4 ways of 32 bytes
     - 64 sets, 2 ways of one tag burst (4 tags)
   * - data macros
     - ``u_line_way0`` to ``u_line_way3``, 256x64
     - ``u_tag_way0``, ``u_tag_way1``, 256x64
   * - index
     - A[10:5] (equal to O[10:5])
     - O[12:7]
   * - data word address
     - {index, A[4:3]}
     - {index, O[6:5]}
   * - address tag
     - O[23:11], 13 bits
     - O[23:13], 11 bits
   * - tag store
     - ``u_line_tags``, 64x64, entry {valid, fault, region, tag[12:0]}, way w in bits
       [16w+15:16w]
     - ``u_tag_tags``, 64x64, entry {valid, region, 19 zero bits, tag[10:0]}, way w in
       bits [32w+31:32w]
   * - replacement
     - 3-bit pseudo-LRU a set in flip-flops (192)
     - 1 LRU bit a set in flip-flops (64)

A 256x64 macro holds exactly one way of 64 sets of four 8-byte beats, and a 64x64 macro
holds one word a set, which is four 16-bit line entries or two 32-bit tag entries.

The line victim is taken from the ways that are neither faulted nor in use by a line in
flight: an invalid way first, then the tree pseudo-LRU way, then the lowest allowed way.
Its entry is written invalid at allocation, before the line's data burst is issued.
Pseudo-LRU is updated at allocation and, one cycle late, on hits. Without the in-flight
exclusion a demand miss in the set of a prefetch in flight takes the prefetch's way, and
two fills write one way (finding M2 under *Protocol models*).

The tag-cache victim is never a way whose tag burst is outstanding (interface document,
section *Flash port*). Among the other ways an invalid one is taken first, else the way
that the set's LRU bit names. The victim entry is written invalid before its tag burst is
issued, and the LRU bit is updated on allocation and on tag hits. A way whose burst is
outstanding reads invalid, so without the exclusion two tag bursts can take one way, and a
later demand reads another group's tag and faults an authentic line (M1).

A line takes its tag when it is allocated if the tag is in the tag cache, and otherwise
from its own tag burst. A line whose group's tag burst belongs to the other slot waits for
that burst and then reads its tag from the tag cache. If the entry has gone by then, the
line is released with error.

A tag mismatch of a demanded line sets its entry's fault bit, leaves the valid bit set and
keeps the tag, so a lookup still matches it. A faulted next line counts as cached and is
not prefetched. Replacement never evicts a faulted entry, and a miss to a set whose four
ways are faulted is answered with an error, so a fault lasts until its region is disabled
or the core is reset (M3). After every core reset the sequencer writes every entry of both
state stores to zero in 64 cycles, and a disable sweeps the region's own entries.

Pipeline and cycle budget
=========================

The AES engine takes 12 cycles a block and three blocks a line. A GF multiply takes 128/d
cycles. The keystream depends only on the line's offset, so it is computed while the
line's burst is in flight. The sequencer keeps two lines in flight (the demand miss and a
next-line prefetch), with at most three bursts outstanding, and issues a line's tag burst
ahead of its data burst when the tag is neither cached nor already being fetched. All
reads use one AXI ID and return in order.

RREADY holds beat 0 of a data burst until KS1 is ready, beat 2 until KS2 is ready, and a
line's beat 0 until the GHASH can take the line. No beat then waits inside the block, and
the beat latency can be counted from the R handshake. The first multiply starts when
beats 0 and 1 are in and the second when beats 2 and 3 are in and the first is done. The
64-bit tag compare reads the stored product in the cycle after the last multiply step,
and the GHASH takes the next line's C1 no earlier than that cycle.

The figures follow from these rules:

* line rate = max(3 * 12, 2 * 128/d + 6) cycles, which is 36 at d = 32 and 16 and 38 at
  d = 8. A data burst's beat 0 waits until the sequencer has seen the GHASH result of the
  line before, so the GHASH term counts, besides the two multiplies, three cycles ahead of
  multiply 1 (beats 0 and 1 and the C1 handover) and three after multiply 2 (the compare,
  the result and the RREADY register of the next beat 0).
* throughput = 32 bytes * 133 MHz / 36 = 118 MB/s (112 MB/s at d = 8), against 100 MB/s
  from the flash (one line per 43 cycles), so the flash sets the rate in the system
* beat latency = 2 cycles from the R handshake for a fetch that is waiting (fill buffer
  at the handshake edge, HRDATA register at the next), and at most 4 for a fetch that is
  still in its lookup when the beat arrives
* release latency = at most 2 * 128/d + 3 cycles after the last beat, reached with beats
  back to back and the keystream ready
* hit = two wait states (SRAM read, DOUT capture, compare and way select into the HRDATA
  register), plus the SRAM write collisions of section *Hit pipeline*

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - d (bits)
     - cycles a multiply
     - GHASH cycles a line
     - line rate (cycles)
     - release bound (cycles)
     - release, required (cycles)
   * - 8
     - 16
     - 32
     - 38
     - 35
     - 36
   * - 16
     - 8
     - 16
     - 36
     - 19
     - 20
   * - 32
     - 4
     - 8
     - 36
     - 11
     - 12

At d = 8 the workload run of ``make bench-digits``, with the testbench built at
``GHASH_DIGIT`` = 8, measures a line rate of 38 cycles.

The tag mask must be ready when the GHASH result is. The sequencer takes the block order
from the parameter: KS1, KS2, mask at d = 8 and 16, and KS1, mask, KS2 at d = 32. At 32
the result follows the last beat by less than one AES block, so a mask started after KS2
would hold the release. Beat 2 waits for KS2, so with the mask ahead of KS2 the mask is
always ready before the second multiply starts. Enabling a region computes H (one block)
and then H^2 and L * H (two multiplies), about 12 + 2 * 128/d cycles, to be measured.

Two features of ``xip_ghash`` are there for timing at d = 32:

* The tag compare reads the registered product, one cycle after the last multiply step,
  which adds one cycle to the release latency at every d. With the last multiply step and
  the compare in one cycle the path has 0.01 ns of slack before OCV.
* The multiplier's Y operand is held in a register, and H and H^2 trade places at the
  start and at the end of the second multiply. A select between H and H^2 ahead of the
  128-bit operand fanout is otherwise the worst path (-0.10 ns with OCV after repair). The
  register costs no port and no cycle.

After a disable a line whose C1 is already in the GHASH still gets its C2 and a check,
with whatever mask the slot holds, and the result is ignored. ``xip_ghash`` has no abort
and takes no new line until the current one is checked, and the drain waits for the GHASH
to be idle, so the next enable finds it free (M5).

The testbench's workload run prints the three figures (interface document, section *Cycle
figures*). The measured values are those of the sign-off of run r18.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - measured
     - bound
     - limit
   * - ``line_cycles``
     - 36
     - 36
     - 36
   * - ``beat_latency_cycles``
     - 2
     - 4
     - 4
   * - ``release_latency_cycles``
     - 9
     - 11
     - 12

Hit pipeline
------------

A fetch is looked up in its address phase: HADDR[10:3] drives the data ways and
``u_line_tags`` directly, the macros read at the edge that ends the address phase, the
DOUT capture registers load at the next edge, and compare and way select run in the
following cycle into the HRDATA register. The sequencer keeps a fill buffer per line slot
with the plaintext of every beat received, and a slot keeps its line after the release
until it is allocated again.

The compare stage takes the first of these that applies:

#. a write, an address outside the window, region 0 not running, or a matching faulted
   entry: ERROR
#. a matching valid entry: data from its way, not poisoned
#. the line in a slot that is still in flight: poisoned data from the slot's fill buffer
   once the beat has been received, otherwise a wait for it
#. the line in a slot that has been released without error: data from the fill buffer,
   not poisoned
#. the line in a slot that has been released with error: ERROR if the fetch read the
   store while the line was still in flight, and otherwise a miss, since nothing of a
   failed line is cached (a demanded mismatch is caught as a faulted entry)
#. a set whose four ways are faulted: ERROR
#. otherwise a miss, handed to the sequencer

A line's entry is in the state store in the cycle of its release strobe, because the state
write goes ahead of any other write and is done no later than the edge at which
``fetch_release`` rises. A lookup whose SRAM read came before that write still finds the
line in its slot. These rules close the races of the pipeline model: a poisoned beat
after the line's only release (M10, the review's R4), a line filled a second time into
another way (M11, M12), and a beat written to its way between the lookup's read and its
compare (M13), which cannot occur because a line in flight is always answered from its
fill buffer.

The SRAMs are single-port, so a lookup waits while they are written:

* A line state write (victim invalidation at allocation, the write at release, the sweep)
  takes ``u_line_tags``, and the lookup waits one cycle. Two line state writes are never
  issued in consecutive cycles outside the sweep.
* A fill write takes one data way, and a lookup of another set waits one cycle, because
  the line it hits may sit in that way. A lookup of the set being filled goes ahead and
  does not read the way being filled, which holds an invalid entry in that set.
* The fill writes of one burst take at most four cycles. A data burst's beat 0 waits
  until the GHASH is free, which is at least 128/d + 2 cycles after the previous data
  burst's last beat, so a lookup never waits on the fill writes of two bursts.

This gives the hit bound of the interface document, section *Hits and misses* (M14).
The stall on a fill write in another set is needed because the way being filled holds an
invalid entry only in its own set. Without the stall, a hit in that way in another set
reads nothing and is answered with the stale word that the way read for the previous
fetch, which fails the testbench's realistic, reset_both and random runs.

AES round depth
---------------

The AES round (S-box, MixColumns, AddRoundKey and the state mux) and the key step (S-box on
w3 and the XOR chain) run in parallel in one cycle. We estimate 25 logic levels at about
0.18 ns each at the slow corner. The flip-flop figures below are table values of
``sg13g2_dfrbp_1`` in the kit's slow-corner Liberty at sharp slews.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 7.50
   * - setup uncertainty
     - -0.22
   * - flip-flop clock to output
     - -0.39
   * - 25 levels at 0.18 ns
     - -4.50
   * - 5% OCV on the data path
     - -0.24
   * - capture setup
     - -0.19
   * - left for wire delay and clock skew
     - 1.96

The placed path will lose a good part of this to wire load, and we plan on about 1 ns
being left. If placed timing misses, the round is split into two stages with two blocks
interleaved, which keeps 12 cycles a block on average. The pairs are then (KS1 n, mask n),
(KS2 n, KS1 n+1) and (mask n+1, KS2 n+1), so that no line's mask comes after its own KS2.
The ``ab`` key select is a register-to-register mux ahead of the round-key load and adds
no level to the loop.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - instance
     - macro
     - content
   * - ``u_line_way0`` to ``u_line_way3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - line data
   * - ``u_line_tags``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - line entries
   * - ``u_tag_way0``, ``u_tag_way1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - line tags
   * - ``u_tag_tags``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - tag-burst entries

Every macro is single-port. Data ways are always written whole, so their bit masks are
tied high. Fill writes and line state writes take the macros ahead of a lookup, as
section *Hit pipeline* describes.

SRAM read path
--------------

The read path sets the clock. At the slow corner the macro's clock-to-output is 5.2 ns and
its DOUT pins may drive at most 64 fF, so every DOUT bit is captured by a register placed
beside the macro's pin edge, and compare and way select are done in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 7.50
   * - setup uncertainty
     - -0.22
   * - macro clock to DOUT, slow corner
     - -5.20
   * - 5% OCV on it
     - -0.26
   * - capture setup
     - -0.19
   * - left for the DOUT wire and clock skew at the capture register
     - 1.63

The 1.63 ns must also cover the early derate of the capture register's clock path, which
is why each macro and its capture registers should share a branch of the clock tree.

On the input side the macros need up to 1.06 ns of hold on A_DIN and A_BM at the slow
corner, more than a register's clock to output, so each input pin is expected to take one
or two delay cells. The fetch address goes straight to the macro address pins in the
address phase. It arrives 3.0 ns into the cycle and A_ADDR has a negative setup time, which
leaves about 4.3 ns for the address mux and the route from the north-east corner to the
macro column.

Clocks, resets and modes
========================

Clocks
------

``clk_cfg`` is ``clk_core`` divided by two at the chip's clock generator and arrives with
its rising edges aligned to those of ``clk_core``. No clock is asynchronous. Both are timed
as one synchronous group, so a path between the configuration registers and the core
domain is an ordinary single-cycle path without a synchronizer. Its worst case is launched
on one clock and captured at the nearest edge of the other, which is 7.5 ns later in both
directions.

Every register bank with a load enable and 8 bits or more is clocked through
``xip_clock_gate``, whose test enable is ``scan_en``.

Clock tree
----------

The clock trees are laid out from the floorplan, and the tree builder fills in the subtrees.
No clock net runs over the macro column. The macros block Metal1 to Metal4, so such a net
would run over them on Metal5. Given the whole ``clk_core`` net, the builder drives leaves
across the column (run r12: a branch buffer legalized in channel C3 drove a leaf buffer in
C1 310 um away, with 0.446 ns of slew at the leaf's input and register arrivals spread
over 0.849 ns).

* The loads of each clock port are sorted by region, each channel fence (found by query)
  and the east region, and by kind, clock gates and registers. Each group gets a tap, one
  ``sg13g2_buf_8``. A channel's taps stand at its east mouth, just east of the column and
  its halo; the east region's taps stand at the column's edge between the mouths of C2 and
  C3; the ``clk_cfg`` taps stand beside its port.
* A trunk of ``sg13g2_buf_8`` runs north from the ``clk_core`` port along the column's east
  edge, with a buffer at each mouth and at the east taps and none more than 150 um apart,
  and feeds the taps at each station.
* The tree builder builds a subtree below each tap and below each clock gate, and nothing
  above them: leaf clusters of at most eight sinks within 60 um (the kit's fanout limit of 8
  holds on clock nets too) and a buffer every 100 um, with ``sg13g2_buf_8``, ``_4`` and
  ``_2``. The taps are held in place while it runs, since it would move each to the middle
  of its loads. Clock wires are estimated and routed on Metal2 to Metal5 without a
  non-default rule, because repair after the tree stops on a tree that has one (ODB-0445).
* The builder balances nothing across the nets that it is given, so the flow balances the
  groups: each gate's registers and each register tap's registers form a group, and a group
  whose mean arrival lies more than 0.15 ns ahead of its clock's latest group gets a chain
  ahead of its gate or tap, ``sg13g2_dlygate4sd3_1`` delay cells (about 0.6 ns each at the
  slow corner, a third of the area of buffers for the same delay) for the bulk of the gap
  and ``sg13g2_buf_2`` for the rest. A delay cell drives only the next cell of its chain,
  since its output slew reaches 0.177 ns at 23 fF.
* The SRAM clock pins are kept out of the tree builder, which would balance them with the
  registers. Each macro pair gets one ``sg13g2_buf_8`` in its channel between the two
  ``A_CLK`` pins, fed from the trunk at the channel's mouth through one ``sg13g2_buf_8``
  there and a chain beside the pair's buffer, sized so that the pins arrive 0.8 ns ahead of
  the registers' mean.
* ``clk_cfg`` has a few hundred registers and a shallow tree. A chain at its root, a tree
  buffer that drives the taps and delay cells and tree buffers ahead of it, brings its mean
  arrival to that of ``clk_core``, so that the single-cycle paths between the two clocks
  need no hold delay.
* The nets of a channel's gated capture trees are never given a channel feed buffer, since
  the tree builder skips a net that already has one and leaves its loads on one wire.
* A clock gate (``sg13g2_slgcp_1``, which reaches 0.15 ns of slew at about 21 fF) drives
  a tree buffer beside itself when its output reaches further than one leaf cluster
  (60 um). Revision ``ab`` lowers that reach to 20 um (12 fF, about 0.095 ns), since in run
  ab06 a builder buffer within 60 um of its gate read 0.157 ns at its input once routed.
* In revision ``ab`` a tree buffer that drives only register clock pins becomes a
  ``sg13g2_buf_4`` (14.5 um2 against 23.6 um2), unless one of its loads then reads more
  than 0.10 ns of slew on placement parasitics. This took 5,353 um2 from the clock tree in
  run ab07.
* In revision ``ab`` the tap of the east region's clock gates is not given to the builder.
  Its 52 gates lie scattered over 590 by 960 um, and the builder's H-tree gives each leaf an
  equal share of them (run ab08: one leaf buffer drove seven gates over 470 um, and the
  head of a gate's delay chain read 0.151 ns once routed). Once the builder has moved the
  gates to their registers, the flow halves the tap's gates across the longer side of their
  box until every part holds at most eight gates within 250 um of its buffer. A part's
  buffer stands at the point of the part's box nearest its parent's, with feed buffers
  where the parent lies further away, and the balancing sizes the gates' chains on this
  tree. In a trial on run ab08's placement the tree has 37 ``sg13g2_buf_8``, and its worst
  pin reads 0.078 ns on the tree stage's estimate, 0.086 ns on global routes and 0.087 ns
  on the final stage's extraction, against 0.132, 0.136 and 0.155 ns with the builder's
  tree. The groups' mean arrivals at the tree stage are unchanged, but on the extraction
  the gated registers' mean comes 0.074 ns after the free registers' (0.010 ns with the
  builder's tree).
* Every figure below is at the slow corner, where the tree is built and timed.

Neither revision delays the AES state's clock in its ECO round. The balancing clocks the
state with the registers that feed it, and a delay ahead of the state's gate (three
``sg13g2_buf_8``, about 0.3 ns) would take that much from the paths out of the state.
Without the balancing, run ab02's tree clocked the state 0.39 ns ahead of those registers,
and the paths from the sequencer into the state missed setup.

The lead of the SRAM clock pins follows from the read path. With the registers at mean
insertion delay L, the macro is clocked at L - 0.8 ns and DOUT is valid 5.2 ns later, or
5.46 ns with the late derate of 5%, at L + 4.66 ns. The capture register beside the pin
edge requires it by L + 7.5 - 0.22 (uncertainty) - 0.25 (setup) - 0.11 (early derate on
its own clock) = L + 6.92 ns, which leaves 2.2 ns for the DOUT wire. At a lead of zero it
would leave 1.4 ns. The lead also covers the macros' input hold time: at the slow corner
an address or data pin holds for up to 0.85 ns after ``A_CLK``, and a register clocked at
L drives it no earlier than L + 0.33 ns, which is 0.8 + 0.33 - 0.85 - 0.05 = 0.23 ns after
the hold window closes. At the fast corner the tree and the hold time both roughly halve
(0.4 ns of lead against 0.34 ns of hold). Address and data paths from registers into the
macros keep over 5 ns of slack, so the lead costs them nothing that matters. The fetch
port's address and select paths into the line ways are the exception: they start at the
port's input budget and cross the die to the macros' pins, and they are the worst paths
of the signed layouts (+0.072 ns in run r12, from ``fetch_hready`` to ``A_MEN`` of line way
1, and +0.055 ns in run r13). The line ways' read paths leave at least 2.10 ns (run ab04),
so a shorter lead would suit them, but delaying the SRAM clocks of channels C1 to C3 by
about 0.3 ns lost more on other paths than it gained (run ab05).

Until the tree is built the clocks are ideal, so the placement would time the paths into
the SRAMs as if their clock pins came with the registers'. Revision ``ab``'s placement
(switch ``sram_lead_at_placement``) sets a clock latency on the eight ``A_CLK`` pins, so
that the timing-driven placement and its setup repair see those paths as the tree will
time them. The later stages, each a session of its own, read the SDC alone. The latency
is the lead as the sign-off reads it on the routed tree, 1.07 ns
(``sram_placement_lead``). This is the plan's 0.8 ns plus the derates' spread, 5% late on
the registers' clock of mean L, which sets the input reference, and 5% early on the
macros' clock at L - 0.8 ns, or 0.05 (2L - 0.8) = 0.27 ns at run ab17's L of 3.11 ns.
With ideal clocks, run ab11's placement read ``fetch_hready`` into ``A_MEN`` of line way 3
at +0.215 ns where the lead gives -0.585 ns, and that path was ab11's worst after the
tree. With a latency of 0.8 ns, run ab17's placement read the fetch inputs into line way 0
at +0.019 ns, and its signed stage missed on those paths by 0.166 ns. The base keeps ideal
clocks at placement.

The budget of the fetch port's paths into the line ways follows from the port budget
(section *Ports*). A fetch input arrives 3.0 ns after the registers' mean clock L, and a
line way's ``A_CLK`` arrives at L - 0.8 ns, about L - 1.1 ns at the slow corner once the
early derate of its own clock path is counted. ``A_MEN`` is set up 0.525 ns ahead of
``A_CLK`` (Liberty, slow corner, at 0.14 ns of slew), ``A_ADDR`` about -0.7 ns. With
0.22 ns of uncertainty, an enable path has 7.5 - 3.0 - 1.1 - 0.22 - 0.525 = 2.66 ns from
the port to the pin, and an address path about 3.9 ns. From the north edge, where the
fetch pins start at x = 805 um, to a pin at the west end of C2 the wire runs about 500 um
south and 800 um west, about 1.1 ns with buffers at the slow corner, which leaves about
1.5 ns for the input buffer and the select stages, four or five gates. Such a path is
within reach of the budget by sizing, but the repair on global routes does not finish the
job, because it reads these nets better than the extraction does. In run ab07 (try 3, tree
stage) the enable path from ``fetch_hready`` to ``A_MEN`` of line way 3 took 2.85 ns of
its 2.66 ns, through an ``and3``, an ``o21ai_1`` that drove 29 fF in 0.49 ns, a channel
feed and a ``buf_1`` that drove 52 fF in 0.36 ns.

.. list-table:: ``clk_core``, function mode (7.5 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - insertion delay
     - budget
   * - port registers (fetch and flash ports, key bus, alarm)
     - L
     - within 0.3 ns of L
   * - SRAM capture registers and other registers in the channels
     - L
     - within 0.3 ns of L
   * - gated registers
     - L
     - within 0.3 ns of L
   * - clock gates
     - L - 0.4 to L - 1.2 ns
     - by the gate's subtree
   * - SRAM clock pins
     - L - 0.8 ns
     - within 0.25 ns of L - 0.8 ns

.. list-table:: ``clk_core``, shift mode (40 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - insertion delay
     - budget
   * - every register, gates held open by ``scan_en``
     - L
     - within 0.3 ns of L
   * - SRAM clock pins
     - L - 0.8 ns
     - not clocked for shift, any

.. list-table:: ``clk_cfg``, function mode (15 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - insertion delay
     - budget
   * - registers and gated registers
     - L
     - spread 0.6 ns, mean within 0.15 ns of the ``clk_core`` mean
   * - clock gates
     - ahead of their registers
     - by the gate's subtree

.. list-table:: ``clk_cfg``, shift mode (40 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - insertion delay
     - budget
   * - every register (chain 7)
     - L
     - spread 0.6 ns, mean within 0.15 ns of the ``clk_core`` mean

Balanced to its latest group, the tree comes to an L of about 2.8 ns at the slow corner
(run r13's tree stage on placement parasitics, 2.87 ns on its ECO stage's extraction).
The port budgets count from the registers' mean arrival, so L itself costs the port paths
nothing. Every clock pin (buffers, delay cells, gates and sinks) keeps its slew within
150 ps at the slow corner, which the sign-off asks at the typical corner.
``make check-clock-plan`` measures the plan on the routed database with its extracted
parasitics: for each group the insertion delay and spread, the lead of each SRAM clock
pin, the ``clk_cfg`` alignment, the slew at every clock pin and the clock nets that would
cross the macro column (a pin over a macro, pins in two channels, or a channel pin with a
pin east of the column outside the channel's rows and none at its mouth), with the budgets
above at the slow corner and the typical and fast corners reported. A failing budget names
its pins: the earliest and latest register for a spread, the worst pin for slew, and each
crossing net.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released
synchronously to their own clock by the chip's reset controller. Inside, each domain uses
the output of its own two-stage ``xip_reset_sync``, which changes only on clock edges, so
the reset of a register whose output crosses to the other clock is timed like any other
path. The port registers (AHB address phase and HREADYOUT, AXI4-Lite handshakes, ARVALID
and RREADY) are reset only while both the port and its synchronized copy are low. They
clear on a clock edge and leave reset with the port, so a transfer in the first cycle
after release is seen and held until the domain is ready.

The minimum lengths cover the synchronizer and every handshake that the reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low
     - made up of
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - two edges through the synchronizer, after which the domain and its port registers
       are in reset, and two more so that a ``clk_cfg`` edge samples BUSY = 1 and
       RUNNING0 = 0 before the release
   * - ``rst_cfg_n``
     - 3 ``clk_cfg`` cycles
     - two edges through the synchronizer and one in which the core domain sees
       ENABLE0 = 0 and every AXI4-Lite READY and VALID is low

Both clocks must run while either reset is low, because the synchronizers need the edges.
What each reset does alone and together is specified in the interface document, section
*Resets*.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``clk_core``
     - ``clk_cfg``
     - conditions
   * - ``func``
     - 7.5 ns
     - 15 ns
     - ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` and ``scan_mode`` at 1, resets held inactive by the tester

Scan
----

All flip-flops are on eight full-scan chains, stitched after global placement in placement
order. The ``clk_cfg`` flip-flops form one chain of their own, so no chain changes clock
and no lockup latch is needed, and the seven other chains share the ``clk_core``
flip-flops evenly. Under ``scan_mode`` each synchronized reset is bypassed to its port.
No chain ends on a reset synchronizer's first stage, whose input is asynchronous. Chain
lengths and shift time are to be measured on
the stitched netlist.

Ports
=====

The block has 393 ports. Every output comes from a register (``scan_out`` comes from the
chains), and every input reaches a register or a macro pin through shallow logic. Budgets
are input and output delays from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 12 14 24

   * - interface
     - inputs
     - outputs
     - total
     - edge
     - clock
     - delay
   * - fetch (AHB-Lite)
     - 37
     - 96
     - 133
     - north
     - ``clk_core``
     - 3.0 ns
   * - flash (AXI4)
     - 69
     - 34
     - 103
     - east
     - ``clk_core``
     - 3.75 ns
   * - control (AXI4-Lite)
     - 57
     - 41
     - 98
     - south
     - ``clk_cfg``
     - 6.75 ns of 15 ns
   * - key bus
     - 36
     - 0
     - 36
     - south
     - ``clk_core``
     - 4.1 ns
   * - alarm
     - 0
     - 1
     - 1
     - south
     - ``clk_core``
     - 4.1 ns
   * - clocks and resets
     - 4
     - 0
     - 4
     - south
     - own clock
     - half the period
   * - scan
     - 10
     - 8
     - 18
     - south
     - own clock
     - half the period
   * - total
     - 213
     - 180
     - 393
     -
     -
     -

In ``shift`` every port is held to half of the 40 ns period. Inputs are modelled as driven
by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_4``) and every output drives 10 fF. After the
budget and the setup uncertainty, the internal part of a ``clk_core`` port path has
4.28 ns (fetch), 3.53 ns (flash) or 3.18 ns (key bus and alarm). The AXI4-Lite paths have
8.03 ns. Bursts are always INCR of four 8-byte beats, so ARLEN, ARSIZE and ARBURST are
tied at the interconnect and are not ports. The region-1 registers and key words are
reserved in ``base``, so ``ab`` keeps the same 393 ports.

Floorplan
=========

Area
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - six 256x64 macros, 784.48 x 118.78 um
     - 559,083
   * - two 64x64 macros, 784.48 x 64.36 um
     - 100,978
   * - standard cells, routed ``base`` (run r05, without filler cells)
     - 690,392
   * - core, 1,612.80 x 1,243.62 um (1.30:1)
     - 2,005,710

Utilization is standard-cell area over the core area less the macro footprints, measured
by our own script on the routed layout.

* area outside the macros = 2,005,710 - 660,061 = 1,345,649 um2
* ``base``: 690,392 / 1,345,649 = 51.3%
* ``ab``: 690,392 * 31,500 / 29,000 = 749,900 um2 of cells, 749,900 / 1,345,649 = 55.7%
  by the planned cell count (by synthesized area it is 58.0%, section *Final drop*)

RTL freeze
----------

The RTL is frozen with the outline above. ``scripts/freeze_outline.tcl`` computes the
outline from the routed database of run r05 (commit 643bb1a, on a trial core of
1,556.64 x 1,198.26 um): the core area is the cell area over 51.5% plus the macros, at
1.3:1, rounded up to whole sites (3,360 of 0.48 um) and rows (329 of 3.78 um), so
utilization lands at 51.3%. With margins of 10.08 um and 11.34 um the die is
1,632.96 x 1,266.30 um, or 2,067,817 um2. Run r06 routed the frozen outline at 51.5%
(58.0% in the east region).

The outline, pin positions and layers, and grid connection points are fixed, and an RTL
change needs a reason from a report, a review or a failing test.

Macro column and channels
-------------------------

The macros block Metal1 to Metal4 and have all signal pins on Metal2 along one long edge.
They stand in one column along the west edge, 784.48 um wide, in four back-to-back pairs
whose pin edges face a shared channel (upper macro R0, lower macro MX).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - channel
     - macros, north to south
   * - C1
     - ``u_line_way0`` (R0), ``u_line_way1`` (MX)
   * - C2
     - ``u_line_way2`` (R0), ``u_line_way3`` (MX)
   * - C3
     - ``u_line_tags`` (R0), ``u_tag_tags`` (MX)
   * - C4
     - ``u_tag_way0`` (R0), ``u_tag_way1`` (MX)

The macros stack to 6 * 118.78 + 2 * 64.36 = 841.40 um, and the back edges of
neighbouring pairs stand at least 3 um apart (4.36, 5.86 and 5.86 um once the pin edges
are on the row grid). The macros' NWell reaches their back edge, as 130 strips over the
array. On the full drawings the kit's deck needs only the 0.62 um of NW.b between
neighbours, but the sign-off checks a reduced view of each macro that keeps only the
shapes within about 3 um of a neighbouring cell and no well taps, so each strip near a
neighbour reads as a net of its own and falls under NW.b1 (1.8 um between NWells of
different nets). Every macro placed alone is clean with the kit's deck, but with gaps of
0.58 and 2.08 um run r05 failed on 1,397 NW.b1 markers. A row of cells 2.2 um below the
last macro gave 518 more along the south edge (run r08), so the rows are shared out until
less than a row is left below the column (the last macro's back edge is then 2.18 um above
the core edge). The rest of the core height gives the channels 94.50 um (C1), 90.72 um (C2
and C4) and 105.84 um (C3, which also holds the tag stores' state and pseudo-LRU logic),
against a minimum of 70 um. The east region is 1,612.80 - 784.48 = 828.32 um
wide, less the 10 um halo east of the column.

The channels carry the four ways of 64-bit fill and read buses to the way select. Since
the macros block Metal1 to Metal4, a net between two channels can only reach the other
channel along the column's east edge, and the global router does not find that detour: in
run r04 it routed about 830 such nets straight over the macros, and detailed routing did
not converge. The floorplan therefore keeps every net within one channel and the east
region:

* Each channel is a fence that holds the cache cells serving its own macros alone: the
  DOUT capture registers and clock gates, the address multiplexers at the macro pins, the
  first level of the way select, and the state and pseudo-LRU logic of the tag stores in
  C3. They are found by following nets out from the macro pins.
* A cache cell reached from the macros of two channels, or sharing a net with a cell of
  another channel, is kept east of the column (the merge of the four ways, for example).
  So is any cell that repair leaves over a macro.
* A cell that repair or the tree adds beside the column joins the fence of the nearest
  channel. The nearest fence alone can take a cell whose nets lie wholly east of the
  column (run ab07e: a repair buffer 385 um west of its driver and loads), and in the base
  51 of the 1,024 fenced repair buffers have no pin of their nets beside the column (run
  r14). In revision ``ab`` (switch ``fence_by_nets``) a cell joins the nearest fence only
  where another pin on its nets lies in that channel, and goes east of the column
  otherwise. Giving a cell to the channel that holds most of its pins instead puts cells
  of one net in two channels (run ab10: the channel feeds strung a path from the sequencer
  into tag way 0 through six of them, -1.805 ns at the final stage).
* Under the ``ab`` rule a buffer or an inverter counts only the pins of its output net,
  since it belongs where its loads are. With its driver's pin counted, each fenced repair
  buffer takes the next one of its chain into the fence (run ab11: a wire buffer legalized
  in C3 410 um west of its two loads, on the worst path after the timing ECO at
  -0.216 ns). A repeater whose output drives nothing, such as the tree builder's dummy
  loads, counts its input net instead. With no net counted, the tree stage of run ab13
  left 20 of them east of the column, up to 780 um from their nets' registers, where one
  leaf read 0.191 ns of slew and two clock nets crossed the column. With the input net
  counted, the tree stage of run ab15 adopted 299 cells into the fences and kept none
  east of the column.
* A net whose pins lie in two channels gets, for each channel other than its driver's, a
  buffer at the column's east edge that drives that channel's pins (the fill data and
  addresses of the four line ways, for example).

The floorplan check reports the density of the east region and of each channel as well as
the whole block's, and the flow counts the nets that still join two channels.

In revision ``ab`` the way merge's first gates stand at the channels' mouths. Each DOUT
capture register of a line way drives one gate of the way merge, whose other input is the
way's hit select from the compare beside C3. The capture register's output is ready early
in the cycle, so the wire along the channel belongs to it. Left to placement, each gate
stands beside its capture register, the late select is spread along the whole channel by
a chain of buffers, and the merged bit runs back east to the HRDATA registers (run ab06:
2.18 ns from the select's driver to a gate at x = 104 um in C1, 1.86 ns from that gate to
the next merge stage, and the hit path 0.399 ns short at the sign-off). For ``ab`` the
placement stage (switch ``mouth_merge_macros``) finds these gates by query, the fenced
combinational loads of the capture registers on the line ways' ``A_DOUT`` pins (256
gates, 128 in C1 and C2 each), places each way's gates at the east end of its channel,
40 um deep on the rows nearest its pin edge in the order of its pins, and holds them
there while global placement runs. The early repair's buffers on the select nets and on
the two stages after the gates are strung before any cell has its place (ten buffers in
series from the mouth of C3 to the gates of C1 without this step), so they are then taken
out, and each select net gets a tree of one ``sg13g2_buf_4`` for every eight loads. The
base keeps its placement of run r13.

Two more groups of ``ab``'s cells are held at the mouths while global placement runs.

* The last select stage ahead of each line way's ``A_ADDR``, ``A_MEN``, ``A_WEN`` and
  ``A_REN`` pins (switch ``mouth_address_pins``), which joins its way's merge gates. In run
  ab18 way 1's address stage stood 400 um east of the column, and the fetch inputs into its
  address pins read -0.49 ns at the final stage.
* The transfer start (switch ``mouth_start_ports``). A line way is read in the cycle in
  which the fetch port samples the address phase, so its enable runs from ``fetch_hsel``,
  ``fetch_htrans`` and ``fetch_hready`` through the start decode, ``port_start`` and the
  line cache's shared enable gate. ``port_start`` also loads the fetch port's registers,
  and in run ab18 placement put it and the shared gate at the die's middle, so the path ran
  800 um south from the north pins and 630 um back north to C1 (the timing ECO ended at
  -0.439 ns on it). The cells on combinational paths from those inputs to the line cache's
  ``A_MEN`` pins are found by query (a forward walk from the ports and a backward walk
  from the pins) and held just east of the fence of the served channel nearest to the
  pins, which is C1 for the shared ones and C3 for the line tags' own stage.

A select net's tree buffers are formed for each channel fence apart, so that a net with
loads in several channels gets no buffer between them.

Every flip-flop of the kit has a reset pin, so one without a reset has its pin tied, and
the flow's tie repair gives every tied pin a tie cell of its own (run r12: 5,073 cells of
7.26 um2, 36,818 um2 in all and 21,969 um2 in the east region, or 2.2 points of its
density). The pins carry constants, so placement lets one tie cell serve up to eight loads
(the kit's fanout limit) within 20 um of it in the same fence and takes the others out
before legalization. In run r13 it kept 1,326 tie cells and took out 3,747, and the east
region routed at 58.0% (60.0% in run r12 with a tie cell a pin).

East region and pins
--------------------

The fetch port and HRDATA registers lie at the north-east near C1 and C2, the sequencer
and AXI4 logic along the east edge, the AES engine and GHASH in the middle, and the
configuration registers, key store and alarm at the south-east. Pins are placed over the
east part of their edge: 133 on the north edge, 103 on the east edge and 157 on the south
edge. The floorplan script finds macros and ports by query and is changed with evidence
from placement.

Power
=====

The block grid has Metal1 followpins, Metal5 straps running east-west and TopMetal1 straps
running north-south. The TopMetal1 straps are the block's supply pins. Metal5 straps also
cross the macros' Metal4 supply pins. TopMetal2 is left to the chip grid.

The static IR drop limit is 3% of the supply on each rail (36 mV at the nominal 1.20 V),
from the TopMetal1 pins to every cell and macro supply pin. The block is one level, so the
whole budget is its own, and the drop in the chip grid above it comes on top. IR drop is
analysed with the chip's TopMetal2 straps as feed points at the pitch stated in the power
grid script, not over the whole of every pin. Strap widths and pitches follow from the
budget and from the Metal5 tracks that signals need over the macros. Power comes from the
activity of the workload run and is to be measured.

Parasitics
==========

The sign-off extracts the routed layout with the kit's reference rules, gives every cut
its own resistance and scales the capacitance by 1.12 at the slow corner and by 0.88 at
the fast one. The flow extracts the same way, so that its last repair and its reports
read the slack that the sign-off will read.

.. list-table::
   :header-rows: 1

   * - item
     - platform estimate
     - flow and sign-off
   * - Cont, Via1 to Via4
     - 2 ohm a cut
     - 22 and 20 ohm a cut
   * - TopVia1, TopVia2
     - 0.4 and 0.22 ohm a cut
     - 4 and 2.2 ohm a cut
   * - Metal2 to Metal5 wire resistance
     - 2.5, 1.5, 0.63 and 0.68 ohm/um
     - 0.44 ohm/um (fitted)
   * - Metal2 to Metal5 wire capacitance, typical
     - 0.169, 0.183, 0.166 and 0.086 fF/um
     - 0.157, 0.190, 0.167 and 0.199 fF/um (fitted)

The wire values are a least-squares fit of each net's extracted resistance and
capacitance to its routed length on each layer, over the 14,404 nets of run r09 longer than
50 um (``scripts/fit_layer_rc.py``). With the platform's values the route stage's estimate
read -0.006 ns in run r09, where the flow's extraction read -0.719 ns and the sign-off
-1.111 ns. The long channel nets run on Metal5, whose capacitance the platform puts at
less than half the extracted value.

The ECO round finds its failing paths on the aligned extraction and repairs them on a
fresh global route with the fitted values. It also sizes clock buffers whose clock pins
read slow on the extraction. On run r13's layout the flow then read +0.016 ns on the
routed round and the sign-off +0.055 ns. Global routes are not equally wrong everywhere.
On revision ab's layout (run ab04) they read the long nets from the fetch port to the line
ways 0.07 to 0.13 ns better than the extraction, and the AES state paths 0.35 to 0.43 ns
worse. Placement, the clock tree and the route stage keep the platform's values. For the
route stage this is a measured choice: with the fitted values its repair added 680
buffers on r09's tree and still read -0.310 ns after them, and detailed routing left 14 to
28 shorts of a net that its global route took across line way 3. The ECO round's global
routing is kept off Metal2 and Metal4 over the macros for that reason.

Both revisions run a timing ECO (stage ``ecofix``) on the ECO round's routed database
(``make ecofix``, ``flow/lib/ecofix.tcl``), and it is the base's signed stage. The
round's repair reads global routes and can leave a path short at the sign-off (run
ab07e: -0.020 ns, or -0.090 ns on the flow's extraction). The timing ECO works on the
paths under 0.05 ns of setup slack on the extraction, in these steps:

#. Four moves, routed together in one pass (listed below).
#. A cell that a channel fence adopted although every pin on its nets lies east of the
   macro column leaves the fence for the median of those pins.
#. Each cell is tried one drive size up and kept where the worst slack or the TNS
   improves while the fast corner's hold slack does not fall below its value before or
   zero.
#. The move on the launch clock once more.

Each step is followed by legalization of the changed cells alone, a route of their nets
only, and an extraction in an OpenROAD session of its own, because
``extract_parasitics`` drops the router's patches from the database in memory. The four
moves of the first pass are these.

* A dummy load of the tree builder (a buffer or inverter on a clock net whose output drives
  nothing) that stands east of the column while the other pins of its net lie in one channel
  moves into that channel's fence, at the median of those pins. The fence rule counts a
  dummy load's input net (section *Floorplan*), so in run ab15 the move found none to take
  in either run of the timing ECO.
* A tree buffer whose loads read more than 0.135 ns of slew at the slow corner (90% of
  the plan's 0.15 ns) is sized up to the smallest drive that brings them under it, where the
  worst setup slack falls by no more than 5 ps and hold keeps the sizing's guard. The leaf
  rule of the tree stage reads slews on placement parasitics, and in run ab13 107 of its
  ``sg13g2_buf_4`` leaves read over 0.10 ns at the end of the tree stage and up to 0.179 ns
  once routed (``clknet_2_0__leaf_u_sequencer.araddr_clock``, seven registers over 863 to
  1,173 um). The rule reads most ``clk_core`` leaves on a timing graph that still holds
  the replaced ``sg13g2_buf_8`` arcs after ``replace_cell``, and sees their slews as
  a ``buf_8`` gives them (19 over 0.10 ns). The first balancing step brings the graph up
  to date. A replay of run ab15's tree stage with ``sta::network_changed_non_sdc`` after
  the swap kept 129 leaves at ``buf_8`` and left 5 over 0.10 ns in the balanced tree, but
  that change is not yet in the flow.
* A driver of an SRAM input whose slew reads over the macro's Liberty ``max_transition``
  less 10% (0.536 ns against 0.595 ns) is sized up the same way. The ECO round's repair
  reads these nets on global routes, and ``A_WEN`` of line ways 0 and 2, each driven by a
  ``buf_2`` with 0.13 pF of wire, read 0.618 and 0.645 ns on ab13's extraction.
* The launch register of a path under the ECO's 0.05 ns margin takes its clock from the
  input net of its leaf buffer, one tree level earlier (useful skew), where every path
  into the register keeps 0.05 ns of setup slack after the gain at the slow corner and
  every path out of it keeps ``hold_margin`` (0.05 ns) of hold slack after the gain at the
  fast corner, both read on the extraction. On ab13's layout the region flag of slot 0
  gains 0.183 ns (0.067 ns at the fast corner) with 5.73 ns of setup slack into it and
  0.222 ns of hold slack out of it. The move is no timing exception. The clock pin stays
  on the same clock, and the sign-off times the new tree as it is routed.

The timing ECO stops where a net that it routed again is left without wires, or where the
layout has an antenna violation (``flow/lib/route_guards.tcl``). ``make route-guards-bad``
shows each guard stopping on a copy of ab08's layout with one net's wires taken, and with
its 195 antenna diodes cut off their nets (38 pin violations).

Revision ``ab`` runs an area recovery on the timing ECO's layout (``make ab-recover``,
``flow/lib/recover.tcl``). The repair of the flow and of the ECO round buffers on global
routes, and many of its buffers sit on paths with slack on the extraction. The stage takes
repair buffers out, largest first, where every path through the changed nets keeps 0.10 ns
of setup slack (or its slack before, if less) on the extraction for the nets it leaves and
a placement estimate for the merged nets, with the fitted wire values times 1.3 (on
ab08's layout the router drew merged nets over 50 um long 25 to 28% above the estimate at
the 90th percentile). Hold, slew (30% under the flow's limit), load and fanout are guarded
as well, and a buffer ahead of an SRAM pin stays. Only the changed nets are routed again,
with the route guards and antenna rounds, and the stage extracts in a session of its own.
Sizing cells down is written but off (``recover_size_down``), because on ab08's layout it
left -0.148 ns and 17 SRAM input slews over their limit at the sign-off (run ab08r).

The recovery's guard times the paths through the nets that it routes again, not those
beside them, and the nets it routes again change the coupling of nets that it does not
time, the clock nets among them. It therefore costs slack elsewhere:

* on ab11's layout, with 4,856 nets routed again, the worst path fell from -0.216 to
  -0.254 ns on the flow's extraction (run ab11r)
* on ab13's layout it cost 7 ps at the sign-off (-0.076 to -0.083 ns)
* after run ab14's timing ECO ended at +0.025 ns, the recovery read -0.041 ns at the
  sign-off, on a path from ``u_config.enable_flag[0]`` into the AES state whose cells and
  nets it did not change

The recovery therefore needs a few tens of ps of margin on its input, and revision ``ab``
signs the timing ECO once more, on the recovery's routed database (``make ab-reclose``,
stage ``reclose``: the same script with ``ECOFIX_STAGE`` set to ``recover reclose``).

Run ab19 is the development build of this flow on main's RTL. Its ECO round read
-0.100 ns, the timing ECO ended at -0.052 ns, the recovery took 2,635 buffers out (764,991
to 729,603 um2, 56.85% to 54.22%) and read +0.001 ns, and the reclose stage ended at
+0.052 ns on the flow's extraction. The full sign-off read +0.051 ns, hold +0.026 ns,
729,670 um2 of cells and 28.10 mW on the workload, and ended SIGNOFF PASS; the layout
check reads 54.2% with 62.7% in the east region. Run ab20, from a clean checkout of commit b9dd6ef with an empty build folder, builds
ab19's views again byte for byte with equal figures and ends SIGNOFF PASS under the release
bars. On run ab15's ECO round, a recovery straight after that round, without the first
timing ECO, ended the reclose stage at +0.001 ns, so the flow keeps both runs of the
timing ECO.

The port budgets take their reference registers from the timing loaded when the SDC is
read (the register clock pin nearest the mean arrival), so the flow's final reports and
the timing ECO read the SDC after the extraction, as the sign-off does. Read before it, the
SDC takes another register (run ab08: -0.090 ns on the timing ECO's input, where the
sign-off's order reads -0.084 ns on the same files).

The sign-off times the standard cells with the flow platform's copy of the kit's Liberty,
revision 0.1.3, while the kit's own files are revision 0.1.4 (the SRAM views are the same
files). Revision ``ab`` times with the sign-off's files (switch ``cell_liberty_dir``),
because the kit's files read setup 67 ps worse than the sign-off's on ab08's layout
(+0.061 against +0.128 ns, both in the sign-off's order) and the repair spent area on that
difference. The base keeps the kit's files, whose reading is the more pessimistic.

Protocol models
===============

The ordering and release rules of the sequencer are model-checked in Murphi. The two
models are kept in ``model/murphi``. ``make model`` runs them with Rumur outside CI,
compiles their C with ``-O2 -mcx16``, runs it on four threads and fails a run that passes
300 s. Idle fields are undefined, which keeps the state count down.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 12 10

   * - model
     - scope
     - states
     - rules fired
     - time
   * - ``xip_messages.m``
     - Messages between the fetch port, sequencer, line and tag caches, AES engine, GHASH
       and flash: misses, allocation, tag and data bursts, RREADY pacing, compare,
       release, prefetch, disable, both resets and RRESP errors. A message that a state
       does not expect is an error.
     - 3,079,990
     - 11,659,721
     - 74 s
   * - ``xip_pipeline.m``
     - The hit pipeline and the fill pipeline cycle by cycle, one rule per ``clk_core``
       edge: lookup in the address phase, SRAM read, capture, compare and HRDATA, the
       beat from R handshake to HRDATA, the release register, the line state write and
       the lookup stalls on SRAM writes.
     - 229,078
     - 474,958
     - 8 s
   * - ``xip_messages_ab.m``
     - The messages of ``xip_messages.m`` with the two regions of ``ab``: enable, start,
       drain and sweep per region, the shared engine states, the fault quota and tags of
       both regions in one tag set.
     - 1,614,464
     - 5,460,185
     - 63 s
   * - ``xip_pipeline_ab.m``
     - ``xip_pipeline.m`` with the region in every compare, the fault quota at allocation
       and a region's three-cycle sweep beside the other region's hits.
     - 1,210,046
     - 2,305,780
     - 76 s

The figures are from ``make model`` at commit 48f9ba7 and ``make model-ab`` at commit
5b9baa3, with Rumur 2025.02.02, and every model reports no
error. The messages model spends about 22 s exploring and the rest on the
liveness check.

The models check ownership, data, order and deadlock:

* ``xip_messages.m``: one fill a way, a way in flight is not valid, a line in one way, a
  valid way holds its line, a fault lasts until the sweep, at most three bursts
  outstanding, a tag burst ahead of its data burst, a poisoned line is in flight, no data
  of another line and no unauthenticated data without poison, and the liveness property
  that every fetch is answered, every release is sent and every drain ends.
* ``xip_pipeline.m``: a line in one way, one fill a way, a line in flight is not cached, a
  valid way holds its line, no poisoned beat after its line's release, a hit takes two
  wait states plus one per collision, a lookup stalls at most five times, and the liveness
  property that every fetch is answered and every poisoned beat released.
* ``xip_messages_ab.m`` and ``xip_pipeline_ab.m`` carry the region in the line and tag
  entries, slots, bursts and fetches. Besides the base properties they check that no line
  or tag of one region answers a fetch of the other, that a region holds at most its quota
  of faulted or filling ways in a set, that a region under its quota is never refused
  because of the other region's faults, and that a region's sweep leaves the other
  region's entries as they were. ``make model-ab-bad`` runs both on a copy whose hit check
  ignores the region (``tests/cases/murphi_ab_cross_region_hit.patch``) and requires each
  to fail on the cross-region invariant.

What the models leave out
-------------------------

The models are cut down to run within five minutes.

* ``xip_messages.m`` has 3 lines in one set of 2 ways, so adjacent lines share a set,
  which the chip never does. Tag groups are 2 lines in one tag set of 2 ways. Bursts have
  2 beats, with 2 slots and 3 bursts outstanding. Each AES block is one atomic step, the R
  channel moves one beat at its handshake, and one event (disable, ``rst_cfg_n``,
  ``rst_core_n`` or one RRESP error) happens in a run. The image has no wrong tag, or
  wrong tags on lines 1 and 2. The pseudo-LRU is one bit. FAULT_COUNT, ALARM and the key
  and nonce values are not modelled. The liveness property is Rumur's "from every state a
  good state is reachable", which shows freedom from deadlock but not fairness.
* ``xip_pipeline.m`` has 3 lines in one set of 2 ways, 2-beat lines and 2 slots. It has no
  tag bursts or tag cache, no AES or GHASH timing (a result may come at any edge after the
  last beat is written, earlier than in the chip), no disable or reset, and no AR channel
  (a beat may arrive at the edge after allocation). ERROR is a one-cycle answer, and one
  line has a wrong tag.
* The ``ab`` models have 2 ways with a quota of 1 per region in place of 4 ways with a
  quota of 2, so one faulted way beside one fill in flight of the same region is not
  covered. Every 4-way set-up tried ran past the five minutes (over 50 million states
  after 15 minutes). The messages model has no prefetch and one tag group per region, so
  the eviction of the other region's valid tag is never reached. A fetch names its region
  directly, so overlapping windows are left to the testbench, and the pipeline model
  starts with both regions running, stops only with the pipeline empty and has no tag
  cache.
* The Python reference model is untimed. Every miss completes before the next fetch, so
  it gives one legal order of bursts and releases and none of the races.

The RTL differs from the models in three places, and the testbench alone covers the RTL's
form:

* The pipeline model answers a line in flight from the fetch data register or its data
  way and looks at a release register. The RTL answers it from the slot's fill buffer and
  keeps a released line in its slot until the slot is allocated again (section *Hit
  pipeline*).
* The pipeline model has one set, where every fill write stalls a lookup. In the RTL a
  fill write stalls only a lookup of another set, and the stale hit beside a fill
  (section *Hit pipeline*) lies outside the model.
* In the messages model a line whose tag burst failed before its own data burst was
  issued is dropped without a data burst or a release, and a line waiting for the other
  slot's tag burst takes its tag from that burst. The RTL issues the data burst and
  releases the line with error at its GHASH result, and the waiting line reads its tag
  from the tag cache (section *Caches and address split*).

Findings
--------

Each finding below is a counterexample that a model gives with the named rule taken out
or changed. The rule is part of the specification or the interface, and the models pass
with it. The last column names the testbench run that covers the case, by the names
of the run list (section *Verification*).

.. list-table::
   :header-rows: 1
   :widths: 5 37 26 32

   * - id
     - counterexample
     - rule
     - covered by
   * - M1
     - Demand and prefetch with a cold tag cache send two tag bursts to one tag-cache
       way. A later demand reads the other group's tag and faults an authentic line.
     - The tag-cache victim is never a way whose tag burst is outstanding (*Caches and
       address split*).
     - tag_victim. A demand in group 65 misses while the prefetch's tag burst of group 1,
       in the same tag set, is held between its beats, and group 1 must then stay cached
       (no second tag burst). The fault itself is not reached, see *Verification*.
   * - M2
     - A prefetch in flight loses its way to a new demand in the same set, and two fills
       write one way.
     - The line victim is never a way in use by a line in flight (*Caches and address
       split*).
     - line_victim (a demand 2 KB away misses while a prefetch is held in flight, and
       both lines must then hit), and every run (the scoreboard fails a second data burst
       for a line in flight).
   * - M3
     - A faulted way is evicted and the line refetched (the review's R7).
     - A faulted entry is never evicted (*Caches and address split*).
     - faults
   * - M4
     - A line is released while a fetch still waits for one of its beats.
     - A fetch waiting for a beat gets it in or before the cycle of its line's release,
       or ERROR once the release is given (interface, *Release*).
     - Every run (the scoreboard fails a poisoned beat after its line's release), and
       prefetch.
   * - M5
     - A disable between beats 1 and 2 leaves C1 in the GHASH, which has no abort, and
       the drain never ends.
     - The line is finished in the GHASH with any mask and its result ignored
       (*Pipeline and cycle budget*).
     - enable, in part. It disables in mid-line after a poisoned beat, with a 100 MB/s
       flash model, but does not pace RREADY to the cycle between beats 1 and 2.
   * - M6
     - A core reset after a poisoned beat leaves that beat without a release.
     - A core reset discards the lines in flight without a release, and the core's fetch
       unit must be reset with it (interface, *Resets*).
     - reset_core (core reset in mid-traffic, where the scoreboard drops its lines at
       the reset and fails any later release of them).
   * - M7
     - The prefetch issues its data burst ahead of the tag burst that the demand issues
       for both lines.
     - Bursts are issued in allocation order, a line's tag burst ahead of its data burst
       (interface, *Flash port*).
     - latency and prefetch, which start with a cold tag cache. The scoreboard fails a
       data burst without a tag burst before it in every run.
   * - M8
     - A fetch receives a poisoned beat of a prefetched line with a wrong tag, and the
       line is dropped as prefetch only, with no fault or alarm.
     - A fetch that meets a prefetched line before its compare makes it demanded
       (interface, *Tag mismatch*).
     - prefetch_demand (a poisoned beat received and a fetch waiting for a held beat,
       both before the compare of a prefetched wrong-tag line, each give the fault, count,
       alarm and ERROR on the next fetch).
   * - M9
     - Beat 0 of a line is taken while the GHASH still holds the previous line, which
       then never gets its check.
     - Beat 0 waits until the GHASH can take the line (interface, *Flash port*).
     - workload (every data burst must be released exactly once).
   * - M10
     - A fetch that read the store before the state write sends a poisoned beat one
       cycle after the line's only release (the review's R4).
     - Compare order and released slots (*Hit pipeline*).
     - prefetch (a fetch of the prefetched line in each cycle from 10 before to 4 after
       its release).
   * - M11
     - The compare finds neither the slot nor a valid entry and misses, and the line is
       filled again into a second way.
     - As M10.
     - prefetch (the scoreboard fails a burst for a line that is cached or in flight).
   * - M12
     - The state is written one edge after the release strobe, and a lookup refills the
       line.
     - The state is in the store in the cycle of the strobe (*Hit pipeline*).
     - prefetch, as M11.
   * - M13
     - A beat is written to its way between a lookup's SRAM read and its compare, and the
       fetch gets the old word.
     - A line in flight is answered from its fill buffer (*Hit pipeline*).
     - fill_bypass (each beat of a prefetched line fetched at ten offsets around its R
       handshake, with offsets -2 to 2 required), and every run checks the data of every
       fetch.
   * - M14
     - Back-to-back fill and state writes hold a hit well past two wait states, with no
       bound given.
     - The bound of section *Hit pipeline*, also in the interface under *Hits and
       misses*.
     - Every run, against a looser bound: the scoreboard allows one cycle for each beat,
       burst issue and release near the hit.

The models also settle these points, each written into its rule above or in the interface:
the victim orders, a faulted entry kept valid with its tag, a fetch that reaches a line in
flight after its compare (it does not make the line demanded), an issued line during a
disable (ARVALID raised, released with error after its burst), fetches during the drain
and the sweep, an enable write held off by BUSY during the drain, prefetch only with a
free slot, and a data burst with an RRESP error still paced and passed through the GHASH.

Verification
============

* Reference model. ``model/xip_model.py`` builds lines, tags and plaintext in the GCM line
  format. ``make model-test`` (pytest, 45 tests, part of CI) checks it and its vectors in
  ``tests/cases/gcm_lines.txt`` against AES-GCM of the ``cryptography`` package.
* Testbench. The self-checking top-level testbench in ``tb/`` was written from the
  interface document alone, independently of the RTL and not by its author. A scoreboard
  checks every transfer on every port against the image and the interface rules. It has
  twelve runs, listed in ``tb/runs.txt``, and ``make bench`` runs them under
  ``signoff run --only lock,design,bench``. A run may name several tests, separated by
  commas, which run in turn from one power-up. The four directed tests of the model
  findings follow the latency, prefetch and faults tests in their runs, because the
  sign-off takes twelve runs at most.
* Testbench for ``ab``. ``tb/runs_ab.txt`` holds the same twelve runs, unchanged, with the
  eleven region-1 tests (names beginning ``ab_``) chained after base tests, so the ``ab``
  configuration also stays within twelve runs. The base configuration never names an
  ``ab_`` test. Until the first of them starts, the scoreboard models the base interface,
  in which region 1 is reserved and a region-1 register access or key word fails the run.
  The first ``ab_`` test switches it to two regions: each region has its own registers,
  enable handshake, keys, STATUS bits and engine copy of its configuration, and a line or
  tag group belongs to the region whose window holds it.
* Other digits. The sign-off bench overrides no parameter, so ``make bench-digits``
  builds the testbench at ``GHASH_DIGIT`` = 8 and 16 from a copy of the RTL with the
  default changed, and runs ``tb/runs_digits.txt`` (workload, latency with
  miss_beat_latency, prefetch with prefetch_idle, faults, realistic and four random
  seeds) with ``+ghash_digit``, so that the scoreboard's release bound, line-rate limit
  and prefetch bound follow the digit. It is part of CI.
* Four-state reset check. ``make reset-x`` simulates the RTL in Icarus with the kit's cell
  and SRAM models, asserts both resets together for three ``clk_cfg`` cycles (the minimum
  of ``rst_cfg_n``, five ``clk_core`` edges for ``rst_core_n``) and fails if any of 23
  control outputs is unknown in the 200 cycles after the release. ``make reset-x-bad``
  shows that it fails on ``tests/cases/reset_x_alarm_without_reset.patch``, which removes
  the alarm register's reset. At commit 48f9ba7 the first passes and the second sees the
  check fail.
* Protocol models. ``make model`` runs the two Murphi models, outside CI (section
  *Protocol models*).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - workload
     - Sequential misses with the tag cache warm and a flash model faster than the
       engine. Prints the three figures and checks the beat and release bounds.
   * - realistic
     - A 100 MB/s flash model with ARREADY stalls under code with loops and branches.
   * - latency
     - Zero-latency flash: isolated lines, beats fetched in reverse, a stream with a cold
       tag cache, a jittery flash and a 100 MB/s flash, with the beat and release bounds
       on every beat and line (R1 to R3). Then miss_beat_latency: a miss whose line a
       prefetch allocates while the victim's state write waits behind a GHASH result,
       swept over 12 gaps and first-beat delays of 1 to 3 cycles. A fetch that the
       scoreboard judges past its lookup from port timing (the R handshake at least 4
       cycles after the address phase, plus one for each beat, burst or release seen
       from two edges before it) must complete two edges after the handshake. This
       two-edge bound also holds in the workload run.
   * - prefetch
     - A prefetched line fetched in each cycle around its release (R4), one extra burst
       for a miss, prefetch past the image end and at the window end (S2). Then
       prefetch_idle: a fetch that meets L + 1 in its slot names L + 2 and the port goes
       idle. The data burst of L + 2 must follow the later of that fetch's end and the
       first free slot within 11 + 256/d cycles (19 at d = 32), and a later demand miss
       must issue its own bursts before any other data burst.
   * - faults
     - Demanded mismatch, ALARM clear, a faulted way kept while misses fill its set (R7),
       altered ciphertext, a fully faulted set, RRESP errors on data and tag bursts, a
       prefetch-only mismatch, and faults after a disable and a core reset.
   * - errors
     - Writes, addresses outside the window, IDLE and BUSY transfers, the smallest and
       largest windows, and fetches after a disable.
   * - registers
     - Reset values, read-back, byte strobes, unmapped and read-only registers, a read and
       a write together, key loading and the write lock.
   * - enable
     - Refusals with no key and partial keys (S1), a disable and a control reset in
       mid-line (S4), and an enable write during a core reset (S5).
   * - reset_core
     - Core reset in mid-traffic with a fault standing (R5), an access in the first cycle
       after it on both ports (R6), minimum length from a random state, and a core reset
       in every cycle of the enable, disable and alarm-clear transfers (R10).
   * - reset_cfg
     - The same for the control reset (R6, R10, S6), and a reset falling just before a
       ``clk_cfg`` edge.
   * - reset_both
     - Both resets together and in either order under random flash timing, and both in
       every cycle of the enable transfer (R10).
   * - random
     - Seed 1: random flash timing, RRESP errors, wrong tags, altered data, writes and
       fetches outside the window, disables and a core reset.
   * - tag_victim
     - Run after latency. A tag burst held between its beats while a demand misses in
       the same tag set, then no second tag burst for either group (M1).
   * - line_victim
     - Run after prefetch. A prefetch held in flight while a demand 2 KB away misses,
       then every beat of both lines hits (M2).
   * - fill_bypass
     - Run after line_victim. Each beat of a prefetched line fetched at ten offsets
       around its R handshake, from four cycles before to five after (M13).
   * - prefetch_demand
     - Run after faults. A prefetched line with a wrong tag whose poisoned beat is
       received, or waited for, before its compare must fault (M8).
   * - ab_keys
     - ``ab`` only, after errors. Region 1 refused with no key, with one to three of its
       words, with its fourth word alone after a core reset and with region 0's key alone,
       while region 0 runs and serves. Region-1 register read-back and write lock (S1).
   * - ab_alias
     - ``ab`` only, after fill_bypass. A line filled in one region, then the line at the
       same offset in the other: it must miss, take its own tag burst and return its own
       plaintext, and both then hit.
   * - ab_sweep
     - ``ab`` only, after enable. A disable of region 1 keeps region 0's lines, tags and
       fault, and region 1 refetches its own. A new region-0 key over a resealed image
       leaves region 1's lines cached (R7).
   * - ab_fill
     - ``ab`` only, after tag_victim. A miss of each region issued while the other
       region's prefetched line is held in flight, and a disable of the missing region
       with both lines in flight, which drops only its own line.
   * - ab_faults
     - ``ab`` only, after prefetch_demand. Two faulted ways of each region in one set,
       then ERROR without a burst for both. A disable of region 1 removes only its
       faults.
   * - ab_limit
     - ``ab`` only, after ab_faults. A bad region-1 image faults two ways of a set and its
       next miss there gets ERROR without a burst, while region 0 fills five lines through
       the other two ways. With one faulted way and a bad line held in flight, a second
       region-1 miss to the set takes no way and gets ERROR once the line has faulted (S3).
   * - ab_overlap
     - ``ab`` only, after ab_keys. Window 0 inside window 1: an address in the overlap is
       region 0's, also after region 1 has prefetched the first line of the overlap as a
       region-1 line, which fails without a fault. With region 0 off it answers ERROR.
   * - ab_random
     - ``ab`` only, after random. Runs of fetches in both regions under random flash
       timing, with wrong tags, altered data and RRESP errors in both images, writes,
       fetches outside both windows, disables of either region, a control reset with
       both running and a core reset.
   * - ab_reset_cfg
     - ``ab`` only, after reset_cfg. Both regions run, and region 1 has two lines of one
       set cached with line tags 0 and 3. A stream of hits on the second falls under a
       control reset alone, one cycle later on each of 36 passes, and every fetch must get
       its own doubleword or ERROR, with at least one ERROR.
   * - ab_reset_sweep
     - ``ab`` only, after reset_core. With both regions off, a core reset is followed by one
       transfer in a later cycle of the sweep on each of 64 passes: reads of either window
       and outside both, and a write. Every edge of the data phase up to the end of the
       sweep, 65 edges after the first edge that samples ``rst_core_n`` high, must see a
       wait state, and the transfer then gets ERROR, ERROR.
   * - ab_key_select
     - ``ab`` only, after ab_fill. A one-cycle flash and one miss at a time, so the engine
       is idle between lines. With region 1 started last, only the first region-0 miss
       after that start and the first after a region-1 miss may take two cycles more
       than a region-0 miss with region 0 alone (section *Key select*), and every other
       region-0 miss must take no more, counted from its address phase to its completion.

The registers and reset_both runs start from random register contents
(``+verilator+rand+reset+2``), and each run uses its own key and nonce, chosen so that
every key and nonce bit is seen at both values across the runs. The prefetch run also
pins the pseudo-LRU replacement order in five sets.

The latency and workload runs check every line against the release bound of section
*Pipeline and cycle budget*, 2 * 128/d + 3 cycles, and not against the looser limit of the
requirements. The testbench overrides no parameter, so it takes d = 32, the default of
``nusakan_xip``, and checks 11 cycles (``+ghash_digit=16`` or ``8`` gives 19 or 35 for a
design built at another digit). The worst measured value is 9 cycles. To see the check
fail, ``tests/cases/release_bound_below_worst.args`` runs the latency test with the bound
forced to 8 cycles, one below the worst, and the run then fails on its first lines. Its
plusargs are given to the bench that ``make bench`` builds, on the command line in the
``.cmd`` file beside the latency run's log.

With two regions, the scoreboard holds a region to two faulted ways a set while region 1
runs, with its fills in flight to the set counted: a data burst beyond that fails the run,
and so does an OKAY to a miss of a region that holds two faulted ways. With region 1 off,
region 0 may fault all four ways, as the base faults run requires. Each check of the
two-region model fails on the ``ab`` RTL with one of these patches. Each patch applies
with ``patch -p1`` to a copy of the directory that ``make ab-rtl`` builds, and the ``ab``
configuration is then run with its file list pointing at the copy.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - patch in ``tests/cases``
     - test that fails
   * - ``ab_line_entry_without_region.patch``
     - every ``ab_`` test but ab_overlap, ab_alias first (a line at the same offset
       hits with the other region's plaintext)
   * - ``ab_tag_entry_without_region.patch``
     - every ``ab_`` test but ab_overlap, ab_alias first (a data burst without its own
       region's tag burst)
   * - ``ab_region1_three_key_words.patch``
     - ab_keys (KEYS1_LOADED set and region 1 started with three words)
   * - ``ab_disable_sweeps_both_regions.patch``
     - ab_sweep, ab_fill, ab_faults and ab_random (region 0's lines and fault lost with
       region 1's disable)
   * - ``ab_quota_without_fills.patch``
     - ab_limit (a third way taken with a fill in flight)
   * - ``ab_overlap_region1_wins.patch``
     - ab_overlap (the overlap decrypted as region 1)
   * - ``ab_sweep_reset_stuck_low.patch``
     - ab_reset_sweep (a transfer placed in the sweep after a core reset gets ERROR before
       the sweep ends)
   * - ``ab_setup_key_inverted.patch``
     - ab_key_select (with region 1 started last, every region-0 miss takes two cycles
       more, also after a region-0 line)

Known gaps of the testbench:

* ab_reset_cfg runs region 0 with no line in flight when the control reset falls, so
  region 1 waits behind the shortest disable of region 0 that there can be, and a longer
  wait is not exercised. The offsets at which it fails on the RTL without the fix of
  the design review's row C1 follow from the hit latency and the two-stage reset
  synchronizer. The sweep covers every cycle offset, so a change of either would move
  them without losing the case.
* tag_victim sees a broken tag-cache victim rule only as a lost entry (a second tag burst
  for the group), not as the fault on an authentic line that the messages model gives.
  The fault needs a lookup of the first group while the second tag burst is in progress.
  From a reading of the RTL, with two line slots the second burst can then only belong to
  a demand, whose fetch holds the fetch port (one transfer at a time) until that burst has
  ended. This reading has not been checked with the models.
* Two mutants of the mutant draw survive, and we found no stimulus that shows either at
  a port. Mutant 9 inverts the clock at the C2 clock gate of ``xip_ghash``, so the C2
  register loads at the falling edge inside the ``c2_valid`` cycle instead of at the
  rising edge that ends it. C2 is formed from registers that change only at rising edges
  (the slot's fill buffer and KS2, which are held until the line's release), so both
  edges take the same value. The held value is first read by the second multiply, which
  needs ``c2_full`` and so takes it one edge after the correct load at the earliest. Only
  a delay on the C2 path could tell the two apart.
* Mutant 15 removes the reset of the valid flag of line slot 1, so the flag keeps its
  value through a core reset (or starts at 1). Every core reset is followed by the sweep,
  whose last cycle clears the flag, and during the sweep the fetch port holds every
  transfer before its compare, the flash port issues nothing and the AES engine and
  probe pipeline wait for region 0 to run. The slot's other state is reset (no tag or
  data burst pending), so the flag reaches no output before it is cleared. The reset
  runs (a core reset with both slots in flight, and a fetch in the first cycle after
  the release) already exercise this case. Both mutants are listed as open items.
* No run reaches the silent drop of a line slot whose data burst is not yet issued when
  region 0 is disabled, in its three branches in ``xip_sequencer`` (``make bench``'s
  coverage at commit 678566f). The runs reach them on the RTL of release 1.2 (53dcab9).
  The likely cause, not checked by a run, is that a prefetch candidate is probed in idle
  port cycles, so its data burst is issued before the enable test's disables come. Nor
  does any run of the sign-off bench take the miss state's wait on a slot allocated before
  the answer (``xip_fetch_port``), which occurs only at d = 8 and is run by ``make
  bench-digits``. Line and branch coverage are 97.7% and 96.3% (98.7% and 97.2% on release
  1.2's RTL).
* Overlapping windows are tested in one arrangement only, window 0 inside window 1. The
  scoreboard takes a line's region from its address, with region 0 winning, except for a
  region-1 prefetch that follows a region-1 line, and it does not follow two copies of one
  line in flight at once.
* With two regions the hit timing is not checked while either region starts or is
  swept, because the other region's hits then take wait states that the interface does
  not bound.
* ab_key_select holds region-0 misses to the latency that it measures with region 0
  alone, because neither document gives the cycles from a miss's address phase to its
  completion. Section *Key select* gives the two-cycle cost of a change of region but
  does not state what ``key_region`` holds while no block waits, so the test reads it as
  the region of the last block.

Status. The latest results are in the run records, and the README gives what is closed
and what is open.

Final drop
==========

Region 1 is not built in the ``base`` revision, where its registers and key words are
reserved. The ``ab`` revision adds it with its own key, nonce, flash window and tag base
for the customer's A/B update image. Its RTL is ``eco/ab/rtl.patch``, which ``make
ab-rtl`` (``eco/ab.mk``) applies to a copy of the frozen ``rtl/`` in ``build/ab/rtl``, so
the frozen RTL stays as it was signed off and both revisions build from one checkout.
The ``ab`` revision is placed and routed inside the frozen outline, pins and grid
connection points, with its own sign-off configuration and the same limits. Its registers,
key words and port behaviour are given in the interface document, section *Revision ab*.

Regions
-------

* The fetch address is compared with both windows in the address phase, beside the SRAM
  read, and the region is registered with the address and handed to the sequencer with the
  miss. An address inside window 0 belongs to region 0 also where window 1 overlaps it.
  This is the rule for overlapping windows, and no configuration is refused for it.
* The region bit is kept in the line entries {valid, fault, region, tag}, the tag entries
  {valid, region, tag} and the line slots, and every compare of a line or a tag group
  includes it. Lines and tags of the two images therefore never alias, also at equal
  offsets in their windows. A region-1 prefetch may read a line in the overlap with
  window 0, which is kept or dropped as a region-1 line and never reaches a fetch.
* Each region has its own enable, start handshake, loaded flags, RUNNING, KEYS_LOADED and
  REFUSED bits, and its own H, H^2 and upper half of L * H in ``xip_ghash``. The
  multiplier's Y register and the register beside it hold H and H^2 of one region and
  swap them at the start and at the end of multiply 2, as in the ``base`` revision. The
  other region's H and H^2 wait in a second pair of registers. A register bit (reset to
  region 0) names the region whose powers stand in Y, and a line or a setup of the other
  region exchanges the two pairs at the clock edge ahead of its first multiply step. Y
  therefore still comes straight from a register, and a line whose region differs from the
  line before starts its multiply 1 in the same cycle as any other line. The exchange never
  meets a swap, because GHASH takes a line's C1 only once the line before has finished
  multiply 2 and its compare, and a setup starts only after QUIESCE has finished every line
  in flight (section *Engine states*). The tag compare selects L * H by the line's own
  region bit, registered when its multiply 1 starts.
* BUSY, ALARM and FAULT_COUNT are shared by both regions.

Key select
----------

The AES engine takes its key through a 128-bit select in ``xip_key_store`` between the two
regions' key words, driven by the sequencer's registered ``key_region``. A region's key
words cannot be written while that region is set up or running, so the select needs no
register of its own. It lies on the engine's load path, ahead of the first round key and
the initial AddRoundKey, and outside the round and key expansion loop, which keeps its
depth. ``key_region`` follows the region of the next block while the engine is idle, and a
block starts only when ``key_region`` and its copy one cycle behind both hold the block's
region, so a change of region costs the engine two cycles, and a region that changes back
after a single cycle holds the start. An enable passes at least one cycle in QUIESCE
before H is started, which keeps the rule that a key word sampled one cycle before the
start answer is used for H (interface document, *Requests that meet*).

Engine states
-------------

One engine serves both regions and starts or stops one region at a time, region 0 first
when both ask, and a disable ahead of a start.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - state
     - what the sequencer does
   * - SERVE
     - allocates and serves lines of the running regions
   * - QUIESCE
     - before a start: allocates no line, finishes the lines in flight and holds new
       fetches with wait states
   * - SETUP_AES, SETUP_GHASH, SETUP_WAIT
     - computes H, H^2 and L * H of the region being started
   * - DRAIN
     - after a disable: drops that region's lines, finishes the other region's lines and
       allocates no line
   * - SWEEP
     - after a core reset, clears every entry; after a drain, clears that region's entries

* A line of a region whose enable has fallen is dropped in QUIESCE and DRAIN as in the
  ``base`` drain. Its outstanding bursts are taken with RREADY high, and it is released with
  error once its data burst has ended. The other region's lines are issued, decrypted and
  released as usual, and a slot waiting for the other slot's tag burst only ever waits on
  a line of its own region.
* After a drain, the sweep writes every set whole in 64 cycles when the other region is not
  running, since only the drained region can then have entries. When the other region
  runs, the sweep reads a set of both state stores, waits one cycle for the capture, and
  writes zero to the ways of the drained region alone, three cycles a set and 192 cycles
  in all. The read takes the line state store ahead of a lookup, like a write, so a
  lookup of the running region waits at most two cycles in three, and its misses wait
  until the sweep has ended.
* BUSY is 1 outside SERVE, so no write READY rises while either region starts or
  stops.

Fault quota
-----------

A tag mismatch faults the line's entry in its own region, and the fault lasts until that
region is disabled or the core is reset. While region 1 runs, each region may hold at most
two faulted ways of a set (review finding S3). The probe of a miss counts the region's
own faulted ways in the set and its own lines in flight to the set:

* with two faulted ways, the miss is answered with ERROR, without a burst, count or alarm
* with fewer than two faulted ways but two together with the lines in flight, the miss
  waits until a line in flight is released and is then probed again
* otherwise the victim is chosen as in section *Caches and address split*

The other region's misses to the set are not affected, so a bad image in region 1 leaves
at least two ways of every set to region 0. The quota holds only while RUNNING1 = 1, so
region 0 alone may fault all four ways of a set as in the ``base`` revision, whose
testbench fills a set with four faulted ways. Faults that region 0 holds when region 1
starts are kept, and from then on region 0's misses to a set where it holds two or more
get ERROR. A set whose four ways are faulted, by either region, answers every miss with
ERROR.

Size and verification
---------------------

Synthesis with the project flow at ``GHASH_DIGIT`` = 32 (``flow/lib/synth.tcl``, the
``base`` RTL and the ``ab`` copy with the same tools):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - ``base``
     - ``ab``
     - change
   * - cells
     - 28,506
     - 30,972
     - +8.7%
   * - flip-flops (``sg13g2_dfrbpq_1``)
     - 4,271
     - 4,899
     - +628
   * - clock gates
     - 70
     - 94
     - +24
   * - cell area, um2
     - 457,687
     - 505,690
     - +10.5%

The cell count is 528 below the planned 31,500. The area grows more than the count,
because most of the added cells are flip-flops: the second pair of hash key powers and the
region-1 half of L * H (321 with the bit that names the region in Y), the region-1 key
words (132 with their loaded flags), and the region-1 registers (about 175). The register
sharing of sections *Regions* and *Key select* saves 255 flip-flops (12,012 um2 after
synthesis) in ``u_ghash`` and ``u_key_store``.

The layout check holds ``ab`` to the requirements' 56%, which is 753,563 um2 of cells over
the 1,345,649 um2 outside the macros, and to 64% in the east region, where the ``base``
reaches 58% (``flow/nusakan_xip_ab/setup.tcl``). Without the register sharing and the area
recovery the ``ab`` cells are too large for these limits. Scaled by synthesis area from
the routed ``base`` cells of run r05, the ``ab`` cells without the sharing (517,702 um2
synthesized) take about 780,900 um2, or 58.0% of the area outside the macros, against the
55.7% of section *Floorplan*, which scaled by the cell count. That RTL routed at 61.7%,
with 70.4% in the east region (run ab01). With the register sharing, the area recovery and
the timing ECO after it, run ab19 routes at 54.2% with 62.7% in the east region.

* With region 1 never written, the ``base`` testbench passes on the ``ab`` RTL: all twelve
  runs of ``signoff run --only lock,design,bench``, with ``line_cycles`` 36,
  ``beat_latency_cycles`` 2 and ``release_latency_cycles`` 9. The four-state reset check
  passes on it as well.
* The eleven directed tests of region 1 and the two-region reference model are in the
  testbench, chained onto the base runs in ``tb/runs_ab.txt`` and run only by the ``ab``
  configuration (section *Verification*). They pass on the ``ab`` RTL. All eleven also
  pass on the synthesized and signed netlists in the gatesim check of run ab19.
* The protocol models of both regions (``make model-ab``) are described in section
  *Protocol models*.

Area by unit
~~~~~~~~~~~~

The tables split the cell area (Liberty, um2) of each revision by unit, synthesized against
routed, as ``scripts/area_by_unit.py`` computes it from the synthesized netlist and the
signed stage's netlist: a register belongs to the unit of its instance's first hierarchy
level, a combinational cell to the units whose registers, SRAM inputs or output ports it
reaches through other combinational cells (split evenly where it reaches several;
``ports`` stands for the output ports), and the cells that the flow added are repair
buffers by the same reach, or the clock tree, tie cells and antenna diodes in rows of their
own. "Of which scan and resizing" is the growth of the synthesized instances, flip-flops
included: the scan flip-flop that replaces every ``sg13g2_dfrbpq_1`` (63.5 against 49.0 um2)
is most of it. The tables are generated (``make area-by-unit``) and pasted here.

.. list-table:: ``base``, run r14 (synthesis and the ECO stage)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - unit
     - synthesized flip-flops
     - synthesized logic
     - routed flip-flops
     - routed logic
     - of which scan and resizing
     - buffers added
     - routed total
   * - u_ghash
     - 40,013
     - 125,833
     - 52,276
     - 125,920
     - 12,351
     - 34,935
     - 213,131
   * - u_sequencer
     - 90,188
     - 30,519
     - 118,116
     - 31,064
     - 28,473
     - 19,013
     - 168,193
   * - u_aes
     - 19,198
     - 57,474
     - 25,857
     - 57,656
     - 6,841
     - 10,425
     - 93,938
   * - u_line_cache
     - 25,922
     - 9,699
     - 34,002
     - 9,938
     - 8,318
     - 4,740
     - 48,679
   * - u_fetch_port
     - 6,528
     - 14,635
     - 8,907
     - 15,758
     - 3,502
     - 13,313
     - 37,978
   * - ports
     - 0
     - 2,458
     - 0
     - 2,754
     - 296
     - 26,560
     - 29,314
   * - u_tag_cache
     - 11,115
     - 3,436
     - 14,553
     - 3,532
     - 3,534
     - 1,946
     - 20,031
   * - u_config
     - 9,845
     - 2,099
     - 12,688
     - 2,112
     - 2,856
     - 2,024
     - 16,824
   * - u_key_store
     - 8,384
     - 131
     - 10,832
     - 131
     - 2,448
     - 1,545
     - 12,507
   * - u_rst_core
     - 98
     - 0
     - 127
     - 0
     - 29
     - 31
     - 159
   * - u_rst_cfg
     - 98
     - 0
     - 127
     - 0
     - 29
     - 24
     - 151
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 0
     - 45,404
     - 45,404
   * - tie cells
     - 0
     - 15
     - 0
     - 0
     - 0
     - 9,624
     - 9,624
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 528
     - 528
   * - total
     - 211,390
     - 246,297
     - 277,485
     - 248,864
     - 68,677
     - 170,111
     - 696,461

.. list-table:: ``ab``, run ab15 (synthesis and the timing ECO after the area recovery)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - unit
     - synthesized flip-flops
     - synthesized logic
     - routed flip-flops
     - routed logic
     - of which scan and resizing
     - buffers added
     - routed total
   * - u_ghash
     - 55,849
     - 130,292
     - 73,331
     - 130,564
     - 17,753
     - 29,615
     - 233,509
   * - u_sequencer
     - 91,217
     - 34,072
     - 119,522
     - 34,954
     - 29,187
     - 17,584
     - 172,060
   * - u_aes
     - 19,198
     - 61,229
     - 25,830
     - 61,872
     - 7,275
     - 11,777
     - 99,479
   * - u_line_cache
     - 25,922
     - 9,519
     - 34,011
     - 9,690
     - 8,259
     - 5,603
     - 49,304
   * - u_fetch_port
     - 6,626
     - 16,879
     - 8,970
     - 17,435
     - 2,900
     - 6,531
     - 32,937
   * - u_config
     - 17,797
     - 3,919
     - 22,896
     - 4,023
     - 5,203
     - 2,617
     - 29,536
   * - u_key_store
     - 14,974
     - 247
     - 19,365
     - 254
     - 4,398
     - 2,193
     - 21,812
   * - u_tag_cache
     - 11,115
     - 3,866
     - 14,544
     - 4,029
     - 3,591
     - 1,884
     - 20,457
   * - ports
     - 0
     - 2,718
     - 0
     - 2,967
     - 249
     - 16,267
     - 19,233
   * - u_rst_cfg
     - 98
     - 0
     - 127
     - 0
     - 29
     - 72
     - 199
   * - u_rst_core
     - 98
     - 0
     - 127
     - 0
     - 29
     - 21
     - 148
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 0
     - 45,197
     - 45,197
   * - tie cells
     - 0
     - 15
     - 0
     - 0
     - 0
     - 9,689
     - 9,689
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,181
     - 1,181
   * - total
     - 242,896
     - 262,755
     - 318,723
     - 265,787
     - 78,874
     - 150,231
     - 734,741

``ab`` routes 38,280 um2 more than the ``base`` in these runs. Its added flip-flops (41,238
um2 more after scan) are the second region's registers: GHASH's second pair of hash key
powers and L * H (``u_ghash``, +21,055), the region-1 key words (``u_key_store``, +8,533)
and the region registers (``u_config``, +10,208). The flow adds less than in the ``base``.
Repair buffers are 94,164 um2 against 114,555 (-20,391), because the area recovery takes
out repair buffers on paths with slack (section *Parasitics*), and the clock tree is
207 um2 smaller. The tie cells of both are shared by up to eight loads (section
*Floorplan*).
