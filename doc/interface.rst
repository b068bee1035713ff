=====================
Nusakan-XIP interface
=====================

This document specifies what is seen at the ports and registers of ``nusakan_xip`` in the
``base`` revision, fully enough to verify the block from. What the ``ab`` revision adds
with region 1 is given in section *Revision ab*. The architecture and the derivation of
the figures are in the document *Nusakan-XIP specification*.

The block has two clocks. ``clk_core`` (7.5 ns) runs the fetch port, the flash port, the
key bus and the alarm. ``clk_cfg`` (15 ns) is ``clk_core`` divided by two with its rising
edges aligned to those of ``clk_core``, and runs the AXI4-Lite control port. A cycle
means a ``clk_core`` cycle unless stated otherwise. Every signal is active high except the
two resets. Region 0 is the only region in ``base``. The region-1 registers, key words and
control bits are reserved: they must not be written, and their read value is undefined.
Some cycle counts depend on the GHASH digit width d, the parameter ``GHASH_DIGIT``, which
is 32 in the delivered design.

Ports
=====

Budgets are input and output delays from the mean clock arrival at the port registers, in
the ``func`` mode. In ``shift`` every port has half of the 40 ns period. Inputs are driven
by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_4``) and every output drives 10 fF. Every
output comes from a register, except ``scan_out``, which comes from the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 11 41

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 7.5 ns
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - control clock, ``clk_core`` / 2, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - 3.75 ns
     - core-domain reset
   * - ``rst_cfg_n``
     - in
     - 1
     - ``clk_cfg``
     - 7.5 ns
     - control-domain reset
   * - ``scan_en``
     - in
     - 1
     - both
     - half period
     - scan shift enable, also the clock gates' test enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - both
     - half period
     - test mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - chain's own
     - half period
     - chain inputs, one chain holds the ``clk_cfg`` flip-flops
   * - ``scan_out``
     - out
     - 8
     - chain's own
     - half period
     - chain outputs
   * - ``fetch_hsel``
     - in
     - 1
     - ``clk_core``
     - 3.0 ns
     - AHB HSEL
   * - ``fetch_haddr``
     - in
     - 32
     - ``clk_core``
     - 3.0 ns
     - AHB HADDR
   * - ``fetch_htrans``
     - in
     - 2
     - ``clk_core``
     - 3.0 ns
     - AHB HTRANS
   * - ``fetch_hwrite``
     - in
     - 1
     - ``clk_core``
     - 3.0 ns
     - AHB HWRITE
   * - ``fetch_hready``
     - in
     - 1
     - ``clk_core``
     - 3.0 ns
     - AHB HREADY
   * - ``fetch_hreadyout``
     - out
     - 1
     - ``clk_core``
     - 3.0 ns
     - AHB HREADYOUT
   * - ``fetch_hresp``
     - out
     - 1
     - ``clk_core``
     - 3.0 ns
     - AHB HRESP (1 = ERROR)
   * - ``fetch_hrdata``
     - out
     - 64
     - ``clk_core``
     - 3.0 ns
     - AHB HRDATA, plaintext
   * - ``fetch_hpoison``
     - out
     - 1
     - ``clk_core``
     - 3.0 ns
     - the data beat is not yet authenticated
   * - ``fetch_release``
     - out
     - 1
     - ``clk_core``
     - 3.0 ns
     - one-cycle release strobe
   * - ``fetch_release_line``
     - out
     - 27
     - ``clk_core``
     - 3.0 ns
     - released line, byte address [31:5]
   * - ``fetch_release_error``
     - out
     - 1
     - ``clk_core``
     - 3.0 ns
     - the released line is not authenticated
   * - ``flash_arvalid``
     - out
     - 1
     - ``clk_core``
     - 3.75 ns
     - AXI ARVALID
   * - ``flash_araddr``
     - out
     - 32
     - ``clk_core``
     - 3.75 ns
     - AXI ARADDR, 32-byte aligned
   * - ``flash_arready``
     - in
     - 1
     - ``clk_core``
     - 3.75 ns
     - AXI ARREADY
   * - ``flash_rvalid``
     - in
     - 1
     - ``clk_core``
     - 3.75 ns
     - AXI RVALID
   * - ``flash_rready``
     - out
     - 1
     - ``clk_core``
     - 3.75 ns
     - AXI RREADY
   * - ``flash_rdata``
     - in
     - 64
     - ``clk_core``
     - 3.75 ns
     - AXI RDATA
   * - ``flash_rresp``
     - in
     - 2
     - ``clk_core``
     - 3.75 ns
     - AXI RRESP
   * - ``flash_rlast``
     - in
     - 1
     - ``clk_core``
     - 3.75 ns
     - AXI RLAST
   * - ``cfg_awvalid``
     - in
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite AWVALID
   * - ``cfg_awready``
     - out
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite AWREADY
   * - ``cfg_awaddr``
     - in
     - 8
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite AWADDR, byte address
   * - ``cfg_wvalid``
     - in
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite WVALID
   * - ``cfg_wready``
     - out
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite WREADY
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite WDATA
   * - ``cfg_wstrb``
     - in
     - 4
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite WSTRB
   * - ``cfg_bvalid``
     - out
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite BVALID
   * - ``cfg_bready``
     - in
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite BREADY
   * - ``cfg_bresp``
     - out
     - 2
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite BRESP, always OKAY
   * - ``cfg_arvalid``
     - in
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite ARVALID
   * - ``cfg_arready``
     - out
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite ARREADY
   * - ``cfg_araddr``
     - in
     - 8
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite ARADDR, byte address
   * - ``cfg_rvalid``
     - out
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite RVALID
   * - ``cfg_rready``
     - in
     - 1
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite RREADY
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite RDATA
   * - ``cfg_rresp``
     - out
     - 2
     - ``clk_cfg``
     - 6.75 ns
     - AXI4-Lite RRESP, always OKAY
   * - ``key_valid``
     - in
     - 1
     - ``clk_core``
     - 4.1 ns
     - key word strobe
   * - ``key_sel``
     - in
     - 3
     - ``clk_core``
     - 4.1 ns
     - [2] region, [1:0] key word
   * - ``key_data``
     - in
     - 32
     - ``clk_core``
     - 4.1 ns
     - key word
   * - ``alarm``
     - out
     - 1
     - ``clk_core``
     - 4.1 ns
     - tamper alarm, level

The ports add up to 393: 4 clocks and resets, 18 scan, 133 fetch, 103 flash, 98 control,
36 key bus and 1 alarm. The ports are declared in that order. Pins of the fetch port are
on the north edge, of the flash port on the east edge, and all others on the south edge.
Bursts are always INCR of four 8-byte beats with one ID, so ARLEN, ARSIZE, ARBURST and ARID
are tied at the interconnect. HSIZE, HBURST and HPROT are not ports.

Byte and bit order
==================

* The flash bus is little-endian. The byte at address A + i of a beat is
  ``flash_rdata[8i+7:8i]``.
* A line is 32 bytes at a 32-byte aligned address. Beat b (0 to 3) carries line bytes 8b
  to 8b + 7. C1 is line bytes 0 to 15 (beats 0 and 1) and C2 is line bytes 16 to 31 (beats
  2 and 3).
* AES blocks, keys and GHASH values are 128-bit vectors with byte 0 in bits [127:120], the
  FIPS-197 and SP 800-38D order. So C1[127:120] is ``flash_rdata[7:0]`` of beat 0 and
  C1[63:56] is ``flash_rdata[7:0]`` of beat 1.
* The plaintext goes out in the same byte order: the byte at address A + i of the 8-byte
  doubleword is ``fetch_hrdata[8i+7:8i]``.
* The IV is nonce bytes 0 to 7 followed by the offset as a 32-bit big-endian number. The
  offset is the line's byte address less WINDOW0_BASE, so its bits [4:0] are zero.
* The counter blocks are J0 = IV || 00000001 (tag mask), IV || 00000002 (KS1, beats 0 and
  1) and IV || 00000003 (KS2, beats 2 and 3).
* H = E_K(0^128). L = 0x0000_0000_0000_0000_0000_0000_0000_0100 (no additional data, 256
  bits of ciphertext).
* S = (C1 * H xor C2) * H^2 xor L * H = GHASH_H(C1, C2, L). The tag T is bytes 0 to 7 of
  S xor E_K(J0), which is bits [127:64] of that vector.
* GF(2^128) multiplication is the GCM one: bit 0 is the most significant bit of byte 0
  (vector bit 127), and the reduction polynomial is R = 0xE1 || 0^120.
* The tag of the line at offset O is 8 bytes at TAG0_BASE + (O / 32) * 8, with T byte 0 at
  the lowest address, so tag byte i is ``flash_rdata[8i+7:8i]`` of its beat. A tag burst
  reads 32 bytes at TAG0_BASE + (O / 128) * 32 and carries the tags of the four lines at
  offsets (O / 128) * 128 + 32j, tag j in beat j.
* Key word w (``key_sel[1:0]`` = w) is key bytes 4w to 4w + 3, with ``key_data[31:24]``
  = byte 4w.
* NONCE0_HI holds nonce bytes 0 to 3 (``cfg_wdata[31:24]`` = byte 0) and NONCE0_LO holds
  bytes 4 to 7.

Registers
=========

The control registers are 32 bits wide at byte addresses on the 8-bit AXI4-Lite address,
in the ``clk_cfg`` domain.

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE0, [1] ENABLE1 (reserved), other bits read 0
   * - 0x04
     - STATUS
     - RO, W1C
     - see below
     - [0] RUNNING0, [1] reserved, [2] KEYS0_LOADED, [3] reserved, [4] BUSY,
       [5] ALARM (write 1 clears), [6] REFUSED0, other bits read 0
   * - 0x08
     - FAULT_COUNT
     - RO
     - 0x0000_0000
     - [15:0] tag mismatches of demanded lines, saturating at 0xFFFF, other bits read 0
   * - 0x10
     - NONCE0_HI
     - RW
     - 0x0000_0000
     - nonce bytes 0 to 3
   * - 0x14
     - NONCE0_LO
     - RW
     - 0x0000_0000
     - nonce bytes 4 to 7
   * - 0x18
     - WINDOW0_BASE
     - RW
     - 0x0000_0000
     - [31:0] window base byte address, aligned to the window size
   * - 0x1C
     - WINDOW0_MASK
     - RW
     - 0x0000_0000
     - [23:0] window size minus 1, [31:24] read 0
   * - 0x20
     - TAG0_BASE
     - RW
     - 0x0000_0000
     - [31:5] tag region base, [4:0] read 0
   * - 0x40 to 0x60
     - region 1
     - reserved
     -
     - not written, read undefined (``ab``: section *Revision ab*)

Address bits [1:0] are ignored. Every other address reads 0 and ignores writes. Every
response is OKAY (BRESP = RRESP = 0).

* The window size must be 2^n bytes with 12 <= n <= 24, so WINDOW0_MASK must be 2^n - 1,
  and WINDOW0_BASE must be a multiple of the size. Other values are not allowed.
* A write to NONCE0_HI, NONCE0_LO, WINDOW0_BASE, WINDOW0_MASK or TAG0_BASE is ignored
  (with OKAY) while CTRL.ENABLE0 = 1 or STATUS.RUNNING0 = 1.
* The write lock uses ENABLE0 and RUNNING0 as they are in the handshake cycle.
* A byte lane whose ``cfg_wstrb`` bit is 0 is not written. CTRL and STATUS use
  ``cfg_wstrb[0]`` only.
* A STATUS read returns RUNNING0, KEYS0_LOADED, BUSY and ALARM as they are in the second
  ``clk_core`` cycle of the ``clk_cfg`` cycle in which ARREADY is high, because the read
  data is loaded at the ``clk_cfg`` edge that ends that cycle.
* RUNNING0, KEYS0_LOADED, BUSY, ALARM and FAULT_COUNT come from the core domain and are
  cleared by ``rst_core_n``. CTRL, the nonce, window and tag-base registers and REFUSED0
  are cleared by ``rst_cfg_n``.
* After both resets STATUS reads 0x0000_0010 (BUSY) until the sweep has ended, and then
  0x0000_0000.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS bit
     - meaning
   * - RUNNING0
     - Region 0 is running. Set when H, H^2 and L * H are ready after an accepted
       enable, cleared at the end of a disable and by ``rst_core_n``.
   * - KEYS0_LOADED
     - All four region-0 key words have been loaded since the last core reset.
   * - BUSY
     - The core domain is in reset, sweeping the tag stores, computing H, H^2 and L * H,
       or draining after a disable.
   * - ALARM
     - A demanded line failed its tag compare. Same value as the ``alarm`` port, cleared
       by writing 1 to this bit or by ``rst_core_n``.
   * - REFUSED0
     - The last enable was refused because a key word was missing. Cleared by a write of
       1 to ENABLE0 that takes effect and by ``rst_cfg_n``.

Control port
============

The control port is an AXI4-Lite slave on ``clk_cfg``, with one write and one read in
progress at a time.

* Write: the slave waits until both ``cfg_awvalid`` and ``cfg_wvalid`` are high, then
  raises ``cfg_awready`` and ``cfg_wready`` together for one cycle. The register is written
  at that edge. ``cfg_bvalid`` follows and stays high until ``cfg_bready``.
* ``cfg_awready`` and ``cfg_wready`` rise only at a ``clk_cfg`` edge that samples
  ``cfg_bvalid`` low and STATUS.BUSY = 0. A write offered while the core domain is in
  reset, sweeping, computing H or draining is therefore held by the port until BUSY falls.
* A raised READY is not withdrawn, and the write is taken at the next ``clk_cfg`` edge
  whatever BUSY is then. A write whose READY is high when the core domain enters reset is
  therefore taken at the first ``clk_cfg`` edge after that, with BUSY = 1 (section
  *Requests that meet*).
* Read: ``cfg_arready`` is high for one cycle when ``cfg_arvalid`` is high and no read
  response is pending. ``cfg_rdata`` is captured in that cycle, and ``cfg_rvalid`` stays
  high until ``cfg_rready``.
* READY is raised one cycle after the request, so a write takes at least two ``clk_cfg``
  cycles from AWVALID and WVALID to the handshake, and a read likewise.
* The handshake registers are cleared at the second ``clk_cfg`` edge after ``rst_cfg_n``
  falls, and every READY and VALID output stays 0 from then until the reset is released.
  After the release, AWREADY and ARREADY can first be high after the fourth ``clk_cfg``
  edge (two for the synchronizer, one for the register file, one for the READY
  register). A transfer offered earlier waits.

Key bus
=======

* ``key_valid``, ``key_sel`` and ``key_data`` are sampled at a ``clk_core`` edge and the
  word is written to the key word that ``key_sel`` selects one cycle later. There is no
  handshake.
* A region-0 word is written only if the region accepts keys in that later cycle, which is
  while RUNNING0 = 0 and no H computation is in progress or starting. At any other time it
  is dropped. The keys and loaded flags never change while the region does not accept
  keys.
* Every accepted word sets that word's loaded flag. KEYS0_LOADED is set when all four
  flags are set.
* Acceptance ends in the first cycle of the H computation and returns when RUNNING0
  falls at the end of a disable.
* After ``rst_core_n`` rises, a word sampled at the first or second ``clk_core`` edge is
  dropped without notice, because the key store leaves reset through the synchronizer.
  Words sampled from the third edge on are accepted, also during the sweep.
* The keys and the loaded flags are cleared by ``rst_core_n`` only. A disable and
  ``rst_cfg_n`` keep them.
* A word with ``key_sel[2]`` = 1 (region 1) is ignored in ``base``. In ``ab`` it is
  written to region 1 (section *Revision ab*).

Enable and disable
==================

The enable bit is in the ``clk_cfg`` domain and the engine in the ``clk_core`` domain. A
start request passes between them with a level handshake: the control side raises a
pending request, the core answers with an acknowledge or a refusal, the control side drops
the request, and the core drops its answer.

* A write of 1 to CTRL.ENABLE0 while RUNNING0 = 0 sets ENABLE0 and raises the start
  request. The request stays pending until the core domain answers it.
* The core domain answers only when it is out of reset and idle (sweep ended, not
  draining). If all four key words are loaded it computes H = E_K(0) (12 cycles) and then
  H^2 and L * H on the GHASH, and sets RUNNING0 and its acknowledge together when that
  ends. BUSY is 1 from the start of the H computation. Otherwise it refuses, and the
  control side clears ENABLE0 and sets REFUSED0.
* A write of 1 while RUNNING0 = 1 has no effect. REFUSED0 is cleared only by a write of 1
  that takes effect.
* A write of 0 to ENABLE0 disables region 0, and so does ``rst_cfg_n``.
* The pending request is cleared only by an answer or by ``rst_cfg_n``. A write of 0 to
  ENABLE0 while it is pending leaves it pending. The core answers it and then, seeing
  ENABLE0 = 0, disables the region again if it had started it.
* After an answer, the control side ignores the core's acknowledge and refusal until it
  has seen both low, so a new request never takes the previous answer.

A disable proceeds as follows:

* No new burst is issued. A line whose data burst was not yet issued is dropped without
  a release.
* Outstanding bursts are received with RREADY high, and their data is dropped.
* Each line whose data burst was issued (ARVALID raised) is released with
  ``fetch_release_error`` = 1 once its burst has ended, one line a cycle, slot 0 first.
  A line already in the GHASH is finished there and its result is ignored.
* Fetches that were waiting and every later fetch of region 0 get ERROR.
* After the drain both state stores are swept (64 cycles), which removes region 0's
  entries and faults.
* RUNNING0 falls at the end of the sweep. BUSY is 1 during the drain and the sweep.

Fetch port
==========

The fetch port is an AHB-Lite slave on ``clk_core`` with 64-bit read data.

Transfers
---------

* A transfer starts when ``fetch_hsel``, ``fetch_hready`` and ``fetch_htrans[1]`` are
  high in the address phase. IDLE and BUSY transfers get a zero-wait OKAY.
* HADDR[2:0] are ignored. The data is the 64-bit doubleword at HADDR[31:3].
* A transfer is looked up in its address phase: HADDR[10:3] goes straight to the data
  ways and the line state store.
* An address is inside window 0 when ((HADDR xor WINDOW0_BASE) and not WINDOW0_MASK) = 0,
  with WINDOW0_MASK zero-extended to 32 bits.
* ``fetch_hpoison`` is 1 only in the completion cycle of a poisoned beat.
  ``fetch_hrdata`` is undefined in wait and ERROR cycles.

Every ERROR is the two-cycle AHB response (``fetch_hreadyout`` = 0 with ``fetch_hresp``
= 1, then ``fetch_hreadyout`` = 1 with ``fetch_hresp`` = 1). The data phase is as follows:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - data phase
   * - a write, an address outside window 0, a faulted line, a miss to a set whose four
       ways are all faulted
     - wait, wait, ERROR, ERROR
   * - any transfer, also a write or an address outside window 0, while region 0 is not
       running and not starting (including the drain and sweep after a disable)
     - ERROR, ERROR
   * - the core domain in its reset sweep or computing H
     - wait until that ends, then looked up, or ERROR, ERROR if region 0 is not running
   * - a line whose fill failed while the fetch waited for it, or that was released with
       error before the fetch was answered
     - wait until the release, then ERROR, ERROR

Hits and misses
---------------

* A hit takes two wait states (wait, wait, data) with ``fetch_hpoison`` = 0 when no SRAM
  write meets its lookup.
* The lookup waits one cycle for each cycle in which a line state write (allocation,
  release or sweep) takes the state store, or a fill write takes a data way for a line of
  another set. A fill write in the fetch's own set does not delay it.
* While a burst is written a hit can therefore take up to four more wait states, one for
  each fill write, plus one for each line state write that meets the lookup. Line state
  writes are never issued in consecutive cycles outside the sweep, and the fill writes of
  two data bursts never meet one lookup, because a line's beat 0 waits until the GHASH is
  free.
* A miss is handed to the sequencer, which reads the line state and the tag cache again
  (four cycles) before it allocates a line slot. The fetch waits until its beat has
  arrived and been decrypted, and completes with ``fetch_hpoison`` = 1 two edges after
  the R handshake of that beat.
* A fetch of a line that is being filled waits for its beat and completes poisoned. A
  fetch that is still in its lookup when the beat arrives completes at most four edges
  after the R handshake.
* A fetch of a line that has been released without error is answered without poison.
  A fetch that read the line state while its line was in flight, and whose line is then
  released with error, gets ERROR. A later fetch of that line gets ERROR if the line is
  faulted, and otherwise fetches it again.
* A demand miss that finds both line slots busy waits until a slot is released.

Release
-------

* ``fetch_release`` is a one-cycle strobe with ``fetch_release_line`` and
  ``fetch_release_error``. There is at most one strobe a cycle, and exactly one for each
  line whose data burst was issued, demanded or prefetched. A core reset is the only
  exception (section *Resets*).
* ``fetch_release_error`` = 1 when the line is not authenticated: a tag mismatch, an RRESP
  error in its data burst or tag burst, or a line dropped by a disable.
* Every poisoned beat completes (``fetch_hreadyout`` = 1) in or before the cycle in which
  its line's release strobe is high. A fetch that is in its compare stage in the cycle
  before the release edge completes poisoned in the cycle of the strobe, so the core must
  accept a release in the same cycle as a poisoned beat of that line.
* A fetch that waits for a beat of a line in flight is never left waiting by the release.
  It completes with the poisoned beat in or before the cycle of the line's release strobe,
  or, when the beat will not be served (an RRESP error or a disable), it gets ERROR once
  the release has been given.
* A release of a line of which the core holds no poisoned beat asks nothing of the core.
  This is the normal case for a prefetched line that was never fetched.
* The line's entry (valid or faulted) is written to the state store no later than the
  edge at which ``fetch_release`` rises, so a fetch whose address phase is in the strobe
  cycle or later finds it there.
* A line is never fetched twice for one fill: no data burst is issued for a line that is
  in flight or cached, whatever the cycle of the fetch around its release.
* The release follows the line's last beat by at most 2 * 128/d + 3 cycles, with d =
  ``GHASH_DIGIT``, which is 11 cycles at d = 32.

Flash port
==========

The flash port is an AXI4 read master on ``clk_core``.

* ``flash_araddr`` is 32-byte aligned, and every burst is four INCR beats of 8 bytes with
  one ID. A data burst reads the line at its own address and a tag burst reads at the
  address given in section *Byte and bit order*.
* Bursts are issued one at a time: ``flash_arvalid`` stays high until ``flash_arready``
  and is then low for at least one cycle.
* A burst is outstanding from the cycle in which ARVALID is raised until its RLAST beat
  has been received. At most three bursts are outstanding, and they must return in order.
* Bursts are issued in line-slot order, which is the order of allocation (a demand
  before its prefetch): the older line's tag burst, its data burst, then the younger
  line's bursts. A line's tag burst is issued only when its tag is neither in the tag
  cache nor already being fetched. A line whose tag comes with the other slot's tag burst
  waits for that burst and reads its tag from the tag cache. A line's data burst is never
  issued ahead of the tag burst that carries its tag.
* ``flash_rready`` paces data bursts. Beat 0 waits until KS1 is ready, beat 2 until KS2 is
  ready, and a line's beat 0 also waits until the GHASH can take the line. Tag bursts and
  bursts being dropped after a disable are accepted at once.
* ``flash_rready`` is low whenever no burst is outstanding. After the last beat of a
  burst it stays high only when the next burst is a tag burst or is being dropped, so the
  first beat of a data burst is never taken in the cycle after the previous burst's last
  beat.

Prefetch
--------

* Every demand miss, and every fetch whose line a line slot holds (in flight or released,
  also when the line hits in the cache), names the next line as the prefetch candidate. A
  newer demand replaces it.
* The candidate is fetched as soon as a slot is free. It is dropped if it lies outside the
  window, or is cached, faulted or in flight, or its set is all faulted. A prefetch
  therefore never leaves the window.
* At most two lines are in flight (two slots), and tag bursts count toward the three
  outstanding bursts.

Flash errors
------------

An RRESP other than OKAY on any beat fails the burst. No fault bit, alarm or count is set,
nothing of the burst is cached, and a later fetch tries the line again.

* Data burst with the error on beat b: beats before b are served poisoned, and beats from b
  on are never served. The line still passes through the GHASH and is released with error
  at its result, within the release latency. Fetches waiting for the unserved beats get
  ERROR at the release.
* Tag burst: none of its four tags is cached. The data bursts of the lines waiting for its
  tags are still issued, their beats are served poisoned, and the lines are released with
  error at their GHASH result.
* A tag burst's tags are written to the tag cache only if every beat was OKAY and region 0
  is not draining.

Tag mismatch
------------

* A line is demanded when a fetch waited for it, received a poisoned beat of it, or
  reached the compare stage or a wait on it in the cycle of its GHASH result. This holds
  for a prefetched line as for a demand miss, so a fetch that meets a prefetched line in
  flight makes it demanded.
* A fetch that reaches a line in flight only after its GHASH result does not make it
  demanded, so a failed prefetch is not faulted by it. The fetch is answered as any other:
  with a poisoned beat no later than the release strobe, or with ERROR once the line has
  been released with error.
* A demanded line that fails its compare gets its entry's fault bit set. FAULT_COUNT
  increments (saturating at 0xFFFF), ``alarm`` and STATUS.ALARM are set, and the line is
  released with error.
* A line that was only prefetched is dropped with its entry left invalid, and released
  with error, with no fault bit, count or alarm. A later demand fetch fetches it again.
* A faulted entry is never evicted. It lasts until region 0 is disabled or the core is
  reset. A disable keeps FAULT_COUNT and ALARM.

Resets
======

Both resets are active low, asserted asynchronously and released synchronously to their
own clock. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low
     - note
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - the flash controller shares this reset
   * - ``rst_cfg_n``
     - 3 ``clk_cfg`` cycles
     - released on a ``clk_cfg`` edge

``rst_core_n`` alone:

* Clears the keys and loaded flags, H, H^2 and L * H, the lines in flight, the fill
  buffers, ``alarm``, FAULT_COUNT and RUNNING0.
* Outstanding AXI4 bursts are forgotten, because the flash controller is reset with them.
  No release is given for them.
* Every line in flight is discarded without a release, so a poisoned beat delivered before
  the reset is never released. The core's fetch unit must be reset with ``rst_core_n``,
  or drop its poisoned beats when it is asserted. The release rules of section *Release*
  hold between core resets.
* After release the sequencer sweeps both tag stores in 64 cycles. The fetch port holds any
  transfer with wait states and the flash port issues nothing until the sweep ends.
* CTRL.ENABLE0 keeps its value, but the engine stays off until a new write of 1 to it. A
  start request that was pending across the core reset is answered after the sweep and is
  normally refused, because the keys were cleared.
* BUSY = 1 while the core domain is in reset, so no write READY rises. Only a write whose
  READY was already high is taken, at the first ``clk_cfg`` edge after the core domain
  enters reset (section *Control port*). The control registers are not cleared by
  ``rst_core_n``, so that write is not lost. Reads are answered, with BUSY = 1.

``rst_cfg_n`` alone:

* Clears CTRL, the nonce, window and tag-base registers and REFUSED0.
* The AXI4-Lite port has every READY and VALID low from the second ``clk_cfg`` edge of
  the reset until the domain leaves reset, as section *Control port* states.
* If region 0 was running, the core domain sees ENABLE0 = 0 and disables it as in
  section *Enable and disable*, with BUSY = 1 until the disable has ended.
* In revision ``ab`` with both regions running, region 1 waits for its disable behind
  region 0's, but it never reads the cleared registers. From the edge at which they clear,
  its lines in flight are dropped as in section *Enable and disable*, and a fetch of it
  that has not completed by the second ``clk_core`` edge after that edge gets ERROR, ERROR
  (section *Starting and stopping a region*).

Both together, released in either order, leave the block as after power-up. The release
order is free: with ``rst_cfg_n`` released first the control port holds writes until BUSY
falls, and with ``rst_core_n`` released first the core sweeps and then answers fetches
with ERROR because region 0 is not running.

First cycle after a reset:

* The port registers (AHB address phase and HREADYOUT, AXI4-Lite handshakes, ARVALID and
  RREADY) leave reset with the port, not with the synchronizer. A fetch started in the
  first cycle after ``rst_core_n`` rises is captured and held with wait states until the
  sweep ends, then answered with ERROR, since region 0 cannot be running.
* An AXI4-Lite transfer presented in the first ``clk_cfg`` cycle after ``rst_cfg_n`` rises
  is held with READY low until the fourth edge after the release.
* From the second ``clk_core`` edge after ``rst_core_n`` falls until it rises,
  ``fetch_hreadyout`` is 1 and ``fetch_hresp`` is 0, and ``flash_arvalid`` and
  ``flash_rready`` are 0. The AXI4-Lite READY and VALID outputs are 0 from the second
  ``clk_cfg`` edge after ``rst_cfg_n`` falls. Before that edge the port outputs keep
  their values, because the port registers clear through the synchronized copy.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - A fill and a hit on one single-port SRAM
     - The write goes first. A line state write (allocation, release or sweep) delays the
       lookup by one cycle, and so does a fill write for a line of another set. A fill
       write in the fetch's own set does not, because the way being filled holds an
       invalid entry there and is not read. The bound is given in section *Hits and
       misses*.
   * - A release and a fetch in the hit pipeline
     - A fetch whose line is released without error after its lookup read the store, but
       before its compare stage, is answered from the line slot's fill buffer without
       poison. A fetch in its compare stage in the cycle before the release edge goes out
       poisoned in the cycle of the release strobe. Any other fetch that read the store
       while its line was in flight gets ERROR if the line is released with error. No
       poisoned beat completes after its line's release strobe.
   * - A key write and an enable
     - The core answers the start request at an edge T from the loaded flags as they are
       before T. A word sampled at T or later is dropped until the region accepts keys
       again. A word sampled at T - 1 is written at T: it is used for H, but its flag is
       not counted in the answer at T, so a start that waits on that word is refused
       (REFUSED0) and software enables again.
   * - A write of 0 to ENABLE0 while the start request is pending
     - The request stays pending and is answered. If the core started the region, it
       sees ENABLE0 = 0 and disables it again, so RUNNING0 ends at 0.
   * - A write of 1 to ENABLE0 in the cycle in which a refusal is taken
     - The refusal wins: ENABLE0 = 0 and REFUSED0 = 1.
   * - A disable and outstanding bursts
     - The bursts are received to their end with RREADY high and dropped. Each line whose
       data burst was issued is released with error once the burst has ended, and a line
       whose data burst was not yet issued is dropped without a release. RUNNING0 falls
       after the sweep. The flash controller never sees a burst abandoned.
   * - A tag burst and a data burst
     - The tag burst of a line is issued before its data burst, and bursts return in
       order, so the tag is in before the line's last beat. A line whose tag comes with
       the other slot's tag burst issues no second one and reads its tag from the tag
       cache once that burst is in. If the entry has gone by then, the line is released
       with error. A failed tag burst fails every line waiting for its tags.
   * - A read and a write of one register in one cycle
     - The read returns the value from before the write.
   * - A tag mismatch and a write of 1 to STATUS.ALARM in one cycle
     - The mismatch wins and ``alarm`` stays set, so no alarm is lost.
   * - An enable write and a core reset
     - Write READY rises only while BUSY = 0, so the only write taken in reset is one
       whose READY was already high, at the first ``clk_cfg`` edge after the core domain
       enters reset. RUNNING0 is 0 by then, so an enable write taken there sets ENABLE0,
       clears REFUSED0 and raises the start request, also when region 0 was running
       before the reset. This request and one already pending when the core reset starts
       are answered alike. They stay pending through the reset and the sweep, and the
       core answers at the ``clk_core`` edge after the one at which BUSY falls. Because
       the reset cleared the keys, the answer is normally a refusal, and ENABLE0 clears and
       REFUSED0 is set at the next ``clk_cfg`` edge. If all four key words have been
       loaded again since the reset, the region is started instead. In ``ab`` the same
       holds for each ENABLE bit, and the refusals of both regions come at the same edge.
   * - Two lines in flight in one set
     - They take different ways. The victim is never a faulted way nor a way in use by a
       line in flight, and its entry is written invalid at allocation. A miss to a line
       already in flight issues no burst and waits for that line. A miss that finds no
       such way in its set waits until a line in flight is released and then looks again.
   * - Fetches to other lines during a fill
     - The order is free. A hit is answered from the cache while the fill proceeds,
       subject to the collision rule above.

Cycle figures
=============

The testbench's workload run prints three figures. It runs against a flash model that
answers faster than the engine, with a fetch master that reads each doubleword in turn and
never waits for a release. All figures are in ``clk_core`` cycles and count clock edges.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - figure
     - measured as
     - limit
   * - ``FIGURE line_cycles``
     - Over a stretch of sequential misses with tags cached, the mean interval between
       consecutive ``fetch_release`` strobes, leaving out the first four lines of the
       stretch.
     - 36 (48 at ``GHASH_DIGIT`` = 8)
   * - ``FIGURE beat_latency_cycles``
     - Over data beats for which a fetch was waiting, the worst count from the edge that
       samples ``flash_rvalid`` and ``flash_rready`` high to the edge that completes the
       fetch (``fetch_hreadyout`` = 1).
     - 4
   * - ``FIGURE release_latency_cycles``
     - Over lines, the worst count from the R handshake of the line's last beat to the
       edge at which ``fetch_release`` is sampled high.
     - 12 at ``GHASH_DIGIT`` = 32 (20 at 16, 36 at 8)

The design bound on the release latency is stricter than its limit (section *Release*).
The measured values, with the run that gave them, are in the specification, section
*Pipeline and cycle budget*.

Revision ab
===========

The ``ab`` revision adds region 1 for a second image, with its own key, nonce, flash
window and tag base, and keeps the 393 ports. Everything above holds for region 0 in
``ab`` as in ``base``, with the changes below. With region 1 never written, the block
behaves as ``base`` except that H starts one cycle later after an enable.

Region-1 registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE0, [1] ENABLE1, other bits read 0
   * - 0x04
     - STATUS
     - RO, W1C
     - see *Registers*
     - [0] RUNNING0, [1] RUNNING1, [2] KEYS0_LOADED, [3] KEYS1_LOADED, [4] BUSY,
       [5] ALARM (write 1 clears), [6] REFUSED0, [7] REFUSED1, other bits read 0
   * - 0x50
     - NONCE1_HI
     - RW
     - 0x0000_0000
     - region-1 nonce bytes 0 to 3
   * - 0x54
     - NONCE1_LO
     - RW
     - 0x0000_0000
     - region-1 nonce bytes 4 to 7
   * - 0x58
     - WINDOW1_BASE
     - RW
     - 0x0000_0000
     - [31:0] window base byte address, aligned to the window size
   * - 0x5C
     - WINDOW1_MASK
     - RW
     - 0x0000_0000
     - [23:0] window size minus 1, [31:24] read 0
   * - 0x60
     - TAG1_BASE
     - RW
     - 0x0000_0000
     - [31:5] tag region base, [4:0] read 0

* Addresses 0x40 to 0x4C read 0 and ignore writes, as every other unmapped address.
* The region-1 registers follow the rules of region 0's, with ENABLE1, RUNNING1, KEYS1_LOADED
  and REFUSED1 in place of ENABLE0, RUNNING0, KEYS0_LOADED and REFUSED0. They are locked
  while ENABLE1 = 1 or RUNNING1 = 1, and region 0's lock is unchanged.
* ENABLE1 has its own start request, answer and refusal. A CTRL write writes both enable
  bits, so software that enables or disables one region writes the other bit with its
  current value. A write of 1 to a bit whose region is running has no effect.
* BUSY, ALARM and FAULT_COUNT are shared. FAULT_COUNT counts the demanded mismatches of
  both regions.

Region-1 keys
-------------

A word with ``key_sel[2]`` = 1 is written to region-1 key word ``key_sel[1:0]``, in the
byte order of section *Byte and bit order*, if region 1 accepts keys in the cycle after it
is sampled. Region 1 accepts keys while RUNNING1 = 0 and no start of region 1 is in
progress. Each region's acceptance depends on its own start and RUNNING bit alone, so its
words are kept while the other region starts, runs or stops. KEYS1_LOADED is set when all
four region-1 words have been loaded since the last core reset. An enable of region 1
without all four words is refused with REFUSED1 (S1).

To enable region 1, software writes NONCE1_HI, NONCE1_LO, WINDOW1_BASE, WINDOW1_MASK and
TAG1_BASE, loads the four region-1 key words, writes CTRL with ENABLE1 = 1 and ENABLE0 at
its current value, and polls STATUS until RUNNING1 or REFUSED1 is set.

Region decode
-------------

* The IV of a region-1 line is the region-1 nonce followed by the line's offset from
  WINDOW1_BASE, and its tag is read at TAG1_BASE + (offset / 32) * 8.
* A fetch address inside window 0 belongs to region 0, also where window 1 overlaps it.
  An address inside window 1 alone belongs to region 1. Overlapping windows are therefore
  allowed, and region 1 cannot be reached where it overlaps window 0.
* An address outside both windows gets wait, wait, ERROR, ERROR.
* With neither region running, every fetch gets ERROR, ERROR as in *Fetch port*. With one
  region running, a fetch that belongs to the other region gets wait, wait, ERROR, ERROR.
* Lines and tags of the two regions never answer each other's fetches, also at equal
  offsets in their windows.

Starting and stopping a region
------------------------------

The core starts or stops one region at a time, region 0 first when both ask. BUSY is 1
from the accepted request until it has ended, so no write READY rises meanwhile.

* Start while the other region runs: no new line is allocated, lines in flight are
  finished and released as usual, and new fetches are held with wait states. H, H^2 and
  L * H of the region are then computed, RUNNINGr rises, and the held fetches are looked
  up.
* Disable while the other region runs: the region's lines in flight are dropped and
  released with error as in *Enable and disable*. Then the state stores are swept of the
  disabled region's entries and faults alone. The sweep takes 192 cycles while the other
  region runs and 64 otherwise. RUNNINGr falls at the end of the sweep. While the other
  region's ENABLE bit is set, its lines in flight are finished as usual, its hits are
  answered during the sweep with at most two more wait states in three cycles, and its
  misses wait until the sweep has ended.
* A region whose start request waits behind the other region's start or disable is not
  running until its own start begins, and its fetches get ERROR, ERROR. A fetch held by
  the other region's start gets ERROR once that start has ended, also when its own start
  has begun by then.
* ``rst_cfg_n`` clears both regions' registers. The core disables region 0 and then
  region 1.
* A region whose ENABLE bit has been cleared, by a write of CTRL or by ``rst_cfg_n``,
  serves nothing while it waits for its own disable. From the ``clk_core`` edge at which
  the bit clears, its lines in flight are dropped as in section *Enable and disable*, and
  no miss of it is probed. A fetch of it that completes by the second ``clk_core`` edge
  after that edge is answered as before, and every later completion is ERROR, ERROR.

Faults in two regions
---------------------

* A tag mismatch faults the line in its own region. The fault lasts until that region is
  disabled or the core is reset.
* While RUNNING1 = 1, each region holds at most two faulted ways of a set, and its own
  lines in flight to the set count toward the two (S3). A miss of a region that already
  holds two faulted ways in the set is answered with ERROR once the sequencer has probed
  it, without a burst, count or alarm. A miss whose region holds fewer than two faulted ways, but two with its lines in
  flight to the set, waits until a line in flight is released and then looks again.
* These limits apply to each region's own misses only. The other region's misses to the
  set allocate as before.
* While RUNNING1 = 0, region 0 may fault all four ways of a set, as in ``base``. Faults
  that region 0 holds when region 1 starts are kept, and from then on a region-0 miss to a
  set where region 0 holds two or more faulted ways gets ERROR.
* A miss to a set whose four ways are faulted, by either region, gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - Starts of both regions pending
     - Region 0 is started first, then region 1. Each gets its own answer.
   * - A disable of one region and a start of the other
     - The disable goes first.
   * - A region-1 prefetch into the part of window 1 that window 0 overlaps
     - Allowed. The line is authenticated and cached as a region-1 line, or dropped as a
       prefetch-only mismatch, and no fetch reaches it.
   * - Fetches of both regions at equal offsets
     - Each is answered from its own region's line. The order is free.
