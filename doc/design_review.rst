=========================
Nusakan-XIP design review
=========================

Rows R1 to R10 come from working concrete cases through the plan: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Rows S1 to S6 come from a reading of the plan, with
nothing run. Every fix is part of the specification. The column *covered by* names the
testbench runs that cover the row, as listed in the specification, section
*Verification*, and a row passes when every run that covers it passes. Where a status
names a run, it is the sign-off under the release bars of main's RTL that ran the
testbench: run r20 for ``base``, on the RTL and on the signed stage's netlist (the timing
ECO), and run ab20 for ``ab``, on the RTL and on its signed stage's netlist (the timing ECO
after the area recovery). The counterexamples of
the protocol models, with their tests, are in the specification, section *Protocol
models*.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With beats back to back, the Horner form puts three multiplies after the C1 beat,
       so release comes 26 cycles after the last beat at d = 16 (limit 20).
     - high
     - S = (C1 * H xor C2) * H^2 xor L * H with H, H^2 and L * H computed at enable.
       With the registered tag compare, release is at most 2 * 128/d + 3 cycles, 11 at
       the delivered d = 32 (limit 12).
     - latency and workload, each line against 2 * 128/d + 3 cycles (11 at d = 32)
     - passes (worst measured 9 cycles)
   * - R2
     - A flash answering in two cycles delivers beat 2 long before KS2, so the beat
       reaches the fetch port about 23 cycles after it arrived.
     - medium
     - RREADY holds beat 0 until KS1, beat 2 until KS2 and a line's beat 0 until the
       GHASH is free. Beat latency counts from the R handshake.
     - latency
     - passes (run r20)
   * - R3
     - With a two-stage round paired (KS1 n, KS2 n), (mask n, KS1 n+1), the mask of line
       n comes 23 cycles after its last beat.
     - medium
     - Pairs (KS1 n, mask n), (KS2 n, KS1 n+1), (mask n+1, KS2 n+1). With the
       one-cycle round the sequencer orders a line's blocks KS1, mask, KS2 at d = 32, so
       the mask is ahead of KS2 there too.
     - latency
     - passes (run r20)
   * - R4
     - A fetch of a prefetched line whose state was read in the cycle before its release
       goes out poisoned after the only release, and the core stalls.
     - medium
     - A released line stays in its slot until the slot is allocated again, the compare
       stage looks at the slots, and the line state is written no later than the edge at
       which the strobe rises.
     - prefetch
     - passes (run r20)
   * - R5
     - A lone core reset clears keys and H while ENABLE0 stays 1, and key writes are
       refused while enabled, so every line decrypts under a zero key.
     - high
     - The core reset clears RUNNING0. Only a new write of 1 to ENABLE0 starts the region
       again, and keys are accepted while RUNNING0 = 0.
     - reset_core
     - passes (run r20)
   * - R6
     - A fetch in the first cycle after the core reset meets a port still in reset with
       HREADYOUT high and completes with reset values.
     - high
     - Resets are released synchronously by the chip, and the port registers leave reset
       with the port and insert wait states until the domain is ready.
     - reset_core, reset_cfg
     - passes (run r20)
   * - R7
     - A faulted line is evicted by four later misses to its set and a refetch can
       succeed. A disable of one region sweeps the other's fault bits.
     - medium
     - Replacement never evicts a faulted entry, a miss to a fully faulted set gets
       ERROR, and a disable sweeps only its own region.
     - faults, and in ``ab`` also ab_sweep and ab_faults
     - passes (run r20), and in ``ab`` on its RTL and signed stage's netlist (run ab20)
   * - R8
     - If ``base`` defines region-1 writes as ignored, the ``base`` testbench checks it
       and fails on the ``ab`` netlist.
     - medium
     - Region-1 registers and key words are reserved in ``base``: not written, read
       undefined.
     - all base runs, which never touch region 1, on the ``ab`` netlist (gatesim),
       and on the ``ab`` RTL within ``tb/runs_ab.txt``, ahead of its ``ab_`` tests
     - passes (run r20), and on the ``ab`` RTL and signed stage's netlist (run ab20)
   * - R9
     - Without fences the channels hold about 48,500 um2 of cells, which puts the east
       region at 61% in ``base`` and 67% in ``ab``.
     - medium
     - Cache-side logic that serves one channel's macros is fenced into that channel, the
       floorplan and layout checks report the east-region density, and the outline is set
       at RTL freeze from the routed cell area.
     - the run records r01 to r20 and ab01 to ab20 under ``runs/``
     - ``base`` passes: run r20 (r18's layout) routed at 52.2% with 58.8% in the east
       region and at most 64.6% in a channel (C3); ``ab`` passes: run ab20 (ab19's layout)
       routed at 54.2% with 62.7% in the east region and at most 59.3% in a channel (C3),
       after the area recovery (the requirements' 56% and the east region's 64%)
   * - R10
     - ``rst_cfg_n`` falls just before a ``clk_core`` edge, and the asynchronous clear of
       the enable and window registers reaches core flip-flops inside their setup window.
     - medium
     - Registers whose outputs cross to the other clock take their domain's synchronized
       reset, which changes only on clock edges.
     - reset_core, reset_cfg, reset_both, and the crossings check on the final netlist
     - passes (run r20, bench runs and the crossings check on the routed netlist)
   * - S1
     - After a core reset a region can be enabled with an all-zero or partial key.
     - high
     - A loaded flag per key word. The enable is refused until all four are set, and
       STATUS.REFUSED0 shows the refusal.
     - enable, and ab_keys for region 1
     - passes (run r20), and in ``ab`` on its RTL and signed stage's netlist (run ab20)
   * - S2
     - Next-line prefetch past the end of the image reads erased flash, which raises a
       false tamper alarm, and it can leave the window.
     - medium
     - Prefetch stops at the window end. A mismatch of a line that was only prefetched is
       dropped without fault, count or alarm, and the line is released with error.
     - prefetch
     - passes (run r20)
   * - S3
     - In ``ab``, faulted lines of a bad update image fill every way of a set and lock the
       good image out of it.
     - high
     - For ``ab``: at most two faulted ways per region per set, counting fills in flight.
       Beyond that only that region's own misses to the set get ERROR.
     - ab_limit and ab_faults (``ab`` only), and the ``ab`` protocol models
       (``make model-ab``, cut to a quota of one in two ways)
     - passes on the ``ab`` RTL and on its signed stage's netlist (run ab20), and in the
       ``ab`` protocol models
   * - S4
     - A disable in mid-line leaves the core waiting for a release that never comes.
     - high
     - Every line in flight is released with error once its burst has ended.
     - enable
     - passes (run r20)
   * - S5
     - An enable write accepted while the core domain is in reset is lost.
     - medium
     - No write READY rises while STATUS.BUSY = 1, so at most one write whose READY was
       already high is taken after the core domain enters reset, and its enable request
       stays pending until the core domain answers it after the sweep.
     - enable
     - passes (run r20)
   * - S6
     - Asynchronously cleared AXI4-Lite handshake registers feed configuration registers
       that are still running, so a write half happens at reset.
     - medium
     - The handshake registers are reset only while both the port and its synchronized
       copy are low.
     - reset_cfg
     - passes (run r20)

Found sound in the first review: the 393 port count and the pins against the edges, the
macro area and the 1.30:1 outline, the 51.5% and 56% utilization arithmetic, the SRAM
read path against 7.5 ns with OCV, the SRAM input hold, the AES round in one cycle, the
GCM line format, the cache geometry and the static IR drop at the planned strap pitch.

The fix of S3 changes the architecture of the ``ab`` revision and is reviewed again with
it. The parts of the design that come with ``GHASH_DIGIT`` = 32 (the block order, the
registered tag compare and the lookup stall on a fill write in another set) have not yet
had such a review.

Prefetch and miss answers after release 1.2
-------------------------------------------

Rows P1 and P2 are faults of the RTL of release 1.2. Both break rules of the interface
document, and neither corrupts data. The RTL of both revisions holds the fixes (commit
72aade5, with the SRAM enable path of commit 678566f), and both rows pass on it in the
sign-off bench and in ``make bench-digits``. The base is laid out and signed off on it in
run r18. Revision ab is laid out and signed off on it in run ab19.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - An idle fetch port books the line state store in every cycle, and a prefetch probe
       takes only the cycles that a transfer leaves free. A candidate named just before
       the port goes idle waits for the next transfer and then goes out ahead of that
       transfer's own miss, which completes 82 cycles after its address phase instead of
       47.
     - medium
     - A probe may read the store in an idle port cycle in which no transfer starts, and
       a demand miss preempts a prefetch probe that has not decided.
     - prefetch (prefetch_idle), also in ``make bench-digits``
     - passes on the RTL of 678566f
   * - P2
     - At d = 8 a prefetch allocates a demand's line after the demand's lookup, and the
       victim's state write waits behind a GHASH result. The demand's own probe waits for
       that write, so beat 0 comes before the answer and reaches the port up to five edges
       after its R handshake (two required).
     - medium
     - A fetch waiting for its miss answer waits on its line's slot as soon as the line
       is live in a slot, and names the next line.
     - latency (miss_beat_latency) in ``make bench-digits`` at d = 8; the sign-off bench
       runs it at d = 32, where the fault does not occur
     - passes on the RTL of 678566f

Revision ab after a control reset
---------------------------------

Row C1 is a fault of revision ab's RTL in release 1.2. The fix is in ab's patch, and the
base is not affected. The row passes on ab's RTL in the sign-off bench of the ``ab``
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - With both regions running, ``rst_cfg_n`` alone clears the window, tag-base and
       nonce registers while region 1 runs on behind region 0's disable. A region-1 fetch
       whose lookup reads the cleared window mask takes line tag 0 and completes OKAY,
       unpoisoned, with the data of another line of its set.
     - high
     - A region's active bit falls at the edge after its ENABLE bit clears, so a fetch
       of it that completes after the second edge from the clear gets ERROR, and its lines
       are dropped from the edge at which the bit clears. A region that waits for its
       disable never reads its cleared registers.
     - reset_cfg (ab_reset_cfg), which fails on the patch without the fix
     - passes on ab's RTL

Revision ab register sharing
----------------------------

Revision ``ab`` shares registers between its two regions, which saves 255 flip-flops
(12,012 um2 after synthesis). The two pairs of hash key powers exchange places in GHASH,
and the engine key is a select on ``key_region`` (specification, sections *Regions* and
*Key select*). The sharing was reviewed against the requirements and those two sections
alone, and rows A1 to A6 are its findings. Found sound in the same review: the release
bound (at most T + 8 after the last beat T with back-to-back beats), the line rate, the
beat latency, a region select that changes for one cycle while the engine is idle, a key
word written around the start answer, a region disabled and enabled again, and a core
reset in mid-line.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - A setup of region 1 between multiply 1 and multiply 2 of a region-0 line exchanges
       the pairs and writes H1 into Y, so the line's multiply 2 uses H1^2 and its good tag
       fails.
     - high
     - None in the design: QUIESCE leaves for SETUP_AES only when no line is live and
       the engine and GHASH are idle (section *Engine states*). Section *Regions*
       states it.
     - ab_keys and ab_random
     - passes on the ``ab`` RTL and on its signed stage's netlist (run ab20)
   * - A2
     - A line of the other region whose multiply 1 starts right after a multiply 2 would
       exchange the pairs at the edge of the swap back, and store H^2 as H.
     - medium
     - None in the design: GHASH takes a line's C1 only once the line before has finished
       its compare, so an exchange never meets a swap. Section *Regions* states it.
     - ab_alias and ab_random
     - passes on the ``ab`` RTL and on its signed stage's netlist (run ab20)
   * - A3
     - A compare that selected L * H by the region in Y would use the next line's region
       when that line starts in the compare's cycle.
     - medium
     - The compare uses the line's own region bit, registered when its multiply 1 starts
       (section *Regions*).
     - ab_alias and ab_random
     - passes on the ``ab`` RTL and on its signed stage's netlist (run ab20)
   * - A4
     - A key word of a disabled region written while its lines still start blocks would
       enter the key of a block.
     - medium
     - None in the design: RUNNING of a region falls only at the end of the sweep after its
       drain, once no line is live and the engine is idle, and its key words stay refused
       until then.
     - ab_sweep
     - passes on the ``ab`` RTL and on its signed stage's netlist (run ab20)
   * - A5
     - With overlapping windows, a region-1 prefetch of a line in the overlap, where the
       flash holds region 0's image, fails its tag and raises ALARM with no fetch of it.
     - medium
     - None in the design: the case does not raise the alarm. A line that was only
       prefetched and fails its compare is dropped with no fault bit, count or alarm
       (interface document, section *Tag mismatch*), and the interface document's table of
       region requests states this prefetch (section *Faults in two regions*).
       ab_overlap prefetches the overlap's first line as region 1 and then reads
       FAULT_COUNT, STATUS.ALARM and the alarm output unchanged, and the scoreboard fails
       any alarm with no demanded mismatch.
     - ab_overlap (``signoff run signoff/nusakan_xip_ab.toml --only bench`` on commit
       eb83c10: 16 of 16, the log prints the region-1 prefetch into the overlap)
     - passes on the ``ab`` RTL and on its signed stage's netlist (run ab20)
   * - A6
     - "Exchanges the pairs in the cycle that starts it" could be read as an exchange
       during the first multiply step.
     - low
     - Section *Regions* says that the exchange is written at the clock edge ahead of the
       first multiply step.
     - none (wording)
     - done
