Masthead-CIR interface
======================

This page specifies what is seen at the ports of ``masthead_cir`` and of the lane partition
``cir_lane``, the register ring bit by bit, the result record, every status field and count,
the resets, and the outcome wherever two requests meet on one resource. Sizes are given for
``SAMPLE_WIDTH`` = W (4 in this design). The reference model in ``model/`` implements every
rule on this page that affects a result, and the testbench checks against it.

Conventions
-----------

All signals are active high unless the name ends in ``_n``. All data is two's complement
unless it is called a magnitude or a count. A *core cycle* is one period of ``clk_core``,
a *ring cycle* one of ``clk_ring``. A strobe is a signal that is sampled in every cycle of
its clock, and each cycle in which it is high is one event.
Positions are CIR positions 0 to 507. Lane q owns positions 4j + q, and j (0 to 126) is its
tap index.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 133 MHz (7.518 ns)
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock from the RF front end, 124.8 MHz (8.012 ns)
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz (40 ns)
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - resets, asynchronous assertion, synchronized release (see Resets)
   * - ``smp_i``, ``smp_q``
     - in
     - 24 each
     - ``clk_sample``
     - one group of four 6-bit samples per edge; phase p in bits 6p+5:6p
   * - ``sync_detect``
     - in
     - 1
     - ``clk_core``
     - preamble detected: start a frame
   * - ``sync_sfd``
     - in
     - 1
     - ``clk_core``
     - start of frame delimiter found: end the frame
   * - ``sync_symbol``
     - in
     - 1
     - ``clk_core``
     - symbol strobe of the timing tracker; qualifies the two step inputs
   * - ``sync_advance``, ``sync_retard``
     - in
     - 1 each
     - ``clk_core``
     - drift step request, taken only with ``sync_symbol``
   * - ``res_data``
     - out
     - 128
     - ``clk_core``
     - result record
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - a record is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver takes the record at the next edge
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - 1 each
     - ``clk_ring``
     - register ring data, shift enable and update strobe
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - register ring data out
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test
     - scan shift enable and test mode, both low in functional use; in scan shift the
       tester drives all three clock pins at 40 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - ``clk_*`` in test mode
     - scan chains: 8 for each lane (lane q on bits 8q+7:8q) and 8 for the spine (bits 39:32)

``sync_*`` strobes are sampled on every rising edge of ``clk_core``. A strobe that is high for
several cycles counts once for each cycle. ``sync_detect`` and ``sync_sfd`` are independent of
``sync_symbol``.

Samples and the group count
---------------------------

Each component is requantized from 6 bits to W bits with rounding and saturation::

    r = (x + 2^(5-W)) >> (6-W)          arithmetic shift, so the half step rounds up
    r = min(max(r, -2^(W-1)), 2^(W-1) - 1)

For W = 4 the input 31 gives 7 (saturated), -32 gives -8, 5 gives 1 and 6 gives 2.

The spine numbers the groups that it takes from the sample FIFO. The *group count* of a group
is its number since the FIFO was last cleared, modulo 2^32. After both ``rst_sample_n`` and
``rst_core_n`` are high, the group presented on ``smp_i`` and ``smp_q`` at the third rising edge
of ``clk_sample`` after the later of these two events is group 0:

* ``rst_sample_n`` rises;
* ``rst_core_n`` rises (the sample side sees the core reset through its own two-stage
  synchronizer, so this counts two edges later than a ``rst_sample_n`` release would).

Every later edge presents the next group. Groups are never skipped while the FIFO does not
overrun, so the group count is also the sample time in units of four samples.

Frames
------

A *frame* accumulates whole symbols of 508 samples into one CIR buffer. It starts at
``sync_detect`` and ends at ``sync_sfd`` or at its length limit.

Start. ``sync_detect`` starts a frame when no frame is taking groups, BIST is neither running
nor requested, and a buffer is free (Buffers, below). Buffer A is used if it is free, else
buffer B. The first group taken from the FIFO after the cycle of the strobe is sample 0 of
symbol 0 and position 0 of the CIR. Its group count is the frame's group count G0. A frame
accumulates no correlation window that contains a sample from before G0.

The frame's detector settings and length limit are copied from the active registers in the
cycle of ``sync_detect``, so a later commit never changes a frame that has started.

Symbols and steps. Let S_m be the sample index (from G0) at which symbol m starts, with
S_0 = 0. Symbol m covers samples S_m to S_(m+1) - 1, and sample S_m + k is accumulated at
position k. Correlation C[n] is the window that starts at sample n::

    C[n] = sum over t = 0..126 of code[t] * s[n + 4t]

so the I and Q parts are separate sums of requantized components, and position k of symbol m
receives C[S_m + k]. ``code[t]`` is the code of lane n mod 4, which receives that phase.
Normally S_(m+1) = S_m + 508.

A step request is a cycle with ``sync_symbol`` high and exactly one of ``sync_advance`` and
``sync_retard`` high. Both high is no request and does not cancel an earlier one. A request
counts for symbol m if it arrives after the cycle of the frame's ``sync_detect`` (for m = 0) or
after the previous decision point, and before the decision point of symbol m. A request in the
decision cycle itself counts for the next symbol. Each boundary applies the last request that
counts for it, and no other:

* the decision point of symbol m is the cycle in which the spine takes from the FIFO the group
  that completes the window of sample S_m + 507, that is group floor((S_m + 507) / 4) + 126
  of the frame;
* retard: S_(m+1) = S_m + 507, so position 507 receives nothing in symbol m;
* advance: S_(m+1) = S_m + 509, and sample S_m + 508 is dropped (not accumulated);
* the offset S_m - 508 m is therefore the number of advances less the number of retards
  applied so far, and the correlation of phase p goes to lane (p - S_m) mod 4.

End. The frame's last symbol is symbol m if ``sync_sfd`` arrived before the decision point of
symbol m (after the cycle of the frame's ``sync_detect``, with the same rule for the decision
cycle as a step request), or if m + 1 equals the frame's length limit. A frame
always has at least one symbol. The frame's last group is the group of the last symbol's
decision point. A ``sync_sfd`` after that point is ignored. When the limit and ``sync_sfd`` end
the frame at the same decision point, ``no_sfd`` is 0. The step request before the last symbol's decision point is
still applied, so the last symbol may have 507 or 509 samples. Samples after the last symbol
are not accumulated.

Position 507 and the first symbol. On symbol 0 the correlation is written alone, so no buffer
is ever cleared. A retard at the end of symbol 0 leaves position 507 unwritten in symbol 0.
Position 507 therefore has its own written flag in each buffer: the first write of position
507 in a frame, in whatever symbol, stores the correlation alone, and the detector reads
position 507 as zero if it was never written in the frame.

Abandoned frames. ``sync_detect`` while a frame is still taking its groups from the FIFO
abandons that frame and restarts it in the same buffer, at the group after the strobe, with
offset 0 and first-symbol writes. Correlations of the abandoned frame still in the pipeline
are discarded. Once the last group of a frame has been taken, a ``sync_detect`` starts a new
frame (in the other buffer, if free) and the finished frame's last correlations drain into
its own buffer as normal. A ``sync_detect`` in the cycle that takes the last group counts as
after it, as a step request in the decision cycle does. A sample-side reset also abandons a
frame that is taking groups (Resets). An abandoned frame sends no record and sets the
``abandoned`` bit of the next record.

Buffers
-------

Each buffer is *free*, *accumulating*, *waiting* (its last correlation written, the detector
busy with the other buffer), *detecting*, or *held* (detection finished, the result register
still full). A buffer becomes free when its results move into the result register, so a
``sync_detect`` in the cycle that ends with that load finds it free. A ``sync_detect`` that
finds no free buffer is refused, and so is one that arrives while BIST is requested or
running. A refused frame adds one to ``lost`` of the next record (saturating at 15) and to the
ring status count ``frames_lost`` (saturating at 255).

When a frame's last correlation has been written (the *buffer swap*, at the eleventh core edge
after the one that takes the frame's last group), the detector starts on it if idle, else the
buffer waits. The detector takes waiting buffers in the order they finished.

Detection
---------

The detector works on the 24-bit I and Q values of the 508 positions. All arithmetic below is
exact integer arithmetic.

Magnitude of a position, without multipliers::

    a = |I|, b = |Q|              (24-bit unsigned; |-2^23| = 2^23)
    mag = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)

Peak. The peak P is the position of the largest magnitude, the lowest position on a tie, and
``peak`` is its magnitude.

Noise floor. With ``noise_first`` (0 to 126) and ``noise_log2`` (L, 0 to 6; 7 reads as 6) the
noise window is the taps j = (noise_first + i) mod 127 for i = 0 .. 2^L - 1, at all four
positions of each tap, so 4 * 2^L positions. The floor is ``noise = sum >> (L + 2)``.

Threshold::

    threshold = max((noise * noise_scale) >> 3, (peak * peak_scale) >> 8)

with ``noise_scale`` and ``peak_scale`` the 8-bit unsigned settings.

First path. With W = min(``search_len``, 507), the search window is the positions
(P - W + i) mod 508 for i = 0 .. W. The first path F is the earliest position of the window
(smallest i) whose magnitude is strictly greater than the threshold. If there is none, F = P
and the record's ``weak`` bit is set.

Fit. With a, b, c the magnitudes at positions (F - 1) mod 508, F and (F + 1) mod 508::

    d = 2b - a - c
    if d <= 0:  delta = 0
    else:       n = c - a
                q = min(128, floor(128 * |n| / d))
                delta = q if n >= 0 else -q

The fit is an 8-bit restoring divide. The first path in 1/256 sample is
``fp = 256 * F + delta``.

Wrap. The CIR is circular, so a first path before position 0 belongs to the previous symbol
period. If F > P (the search passed below position 0) or fp < 0, the record's group count is
G0 - 127 (modulo 2^32) and ``first_path`` is fp modulo 130,048 (508 * 256). Otherwise the group
count is G0 and ``first_path`` is fp. In both cases the absolute time of the first path is
4 * group count + first_path / 256 samples after group 0. The ranging unit must use the
group count of the record, not G0.

Result record
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 127:96
     - ``group_count``
     - group count of position 0, less 127 when the first path wrapped
   * - 95:79
     - ``first_path``
     - first path position, unsigned 9.8
   * - 78:70
     - ``peak_position``
     - P
   * - 69:54
     - ``peak_mag``
     - ``peak``, scaled
   * - 53:38
     - ``first_path_mag``
     - magnitude at F, scaled
   * - 37:22
     - ``noise_mag``
     - ``noise``, scaled
   * - 21:9
     - ``symbols``
     - symbols accumulated, 1 to 4096
   * - 8:5
     - ``lost``
     - frames refused since the previous record was formed, saturating at 15
   * - 4
     - ``overrun``
     - the sample FIFO overran since the previous record was formed
   * - 3
     - ``saturated``
     - one of the three magnitude fields saturated
   * - 2
     - ``weak``
     - no position of the search window exceeded the threshold
   * - 1
     - ``no_sfd``
     - the frame ended at its length limit
   * - 0
     - ``abandoned``
     - a frame was abandoned since the previous record was formed

A scaled magnitude is ``min(mag >> mag_shift, 65535)``, with ``mag_shift`` 0 to 8 (larger
values read as 8). A record is formed in the cycle that ends with the edge that loads it. The
event fields (``lost``, ``overrun``, ``abandoned``) collect events from the cycle after the
previous record was formed up to the cycle in which this one is formed, then restart from zero.
An event counts in the cycle after its strobe at the port.

Result link
-----------

A record is formed when a detection ends and the result register is empty, or, for a held
buffer, in the cycle after the result register empties. ``res_valid`` rises at the edge that
loads the register and ``res_data`` is stable while ``res_valid`` is high. A record is
transferred at a rising edge with ``res_valid`` and ``res_ready`` both high. ``res_valid``
falls after the transfer unless the next record is loaded at that same edge. ``res_ready`` may
be high without ``res_valid``, and may fall at any time. Records leave in the order their
frames ended. ``res_valid`` is low during a core reset and at least one cycle after it. The core reset
does not clear ``res_data``, which carries a record only while ``res_valid`` is high.

``detect_cycles`` is the number of core cycles from the buffer swap to the edge that raises
``res_valid`` for that frame, with the result register empty and the detector idle at the
swap. It is at most 1,024.

Register ring
-------------

The ring is a shift register on ``clk_ring`` from ``ring_in`` through the spine segment
(108 bits) and lanes 0, 1, 2 and 3 (254 bits each) to ``ring_out``: 1,124 bits. Ring bit 0 is
the last bit of lane 3 and is the bit on ``ring_out`` when the ring stands still.

Shift. In each ring cycle with ``ring_shift`` high, every bit moves one place towards
``ring_out``, ``ring_in`` enters bit 1,123 and ``ring_out`` shows the next bit. After N shifts
with N = 1,124, bit i holds the (i + 1)-th bit shifted in, and bit i of the old contents was on
``ring_out`` before the (i + 1)-th shift edge. A host therefore writes and reads the ring in
the same order, bit 0 first.

Update. A host makes ``ring_update`` high for one or more ring cycles with ``ring_shift`` low.
``ring_shift`` must stay low from the first cycle of ``ring_update`` until six ring cycles
after ``ring_update`` falls, and ``ring_update`` must stay low for at least six ring cycles
between updates. An update does three things:

#. The spine synchronizes ``ring_update`` into the core domain and takes the update at one
   core edge, the third or fourth after ``ring_update`` rises at the pin. At the next edge it
   copies its configuration bits into pending registers and sends every lane a copy strobe,
   on which each lane copies its code into pending registers two edges later. Every segment
   has copied within three core cycles of the edge that takes the update. The update becomes
   pending at the fourth edge after it is taken, in every segment or in none (see the ring
   reset below).
#. The spine commits pending to active with one strobe that reaches every segment in the
   same core cycle. The commit waits while a frame accumulates (from ``sync_detect`` to the
   last write of its last symbol), and the status shows ``update_pending`` while it waits.
   A commit is issued in a cycle with ``sync_detect`` low, and a frame whose ``sync_detect``
   comes after the commit cycle uses the new values in all four lanes.
#. Five core cycles after its copy the spine takes a status snapshot. Each field may show or
   leave out an event of that core cycle. Three core cycles after the snapshot the spine
   toggles a ready bit, and the ring domain synchronizes the toggle and loads the snapshot
   into the status bits of the spine segment. The snapshot is in the ring within six ring
   cycles of ``ring_update`` falling. The ring's clock gates open on ``ring_shift`` or on that
   load.

A later update replaces a pending one that has not been committed. An update while the core
sees the ring reset asserted is ignored. An update that rises while the ring domain is still
in its internal reset and stays high past its release may be taken or ignored, but alike by
every segment, and one that rises after the ring's release (its second ``clk_ring`` edge) is
taken.

``clk_ring`` may stop, low, between ring transactions once the six ring cycles after an update
have passed.

Lane segment (lane q, 254 bits, ring bits 254 (3 - q) + 0 to 254 (3 - q) + 253):

.. list-table::
   :header-rows: 1

   * - segment bits
     - field
   * - 2t + 1 : 2t
     - ``code[t]``, t = 0 to 126: 00 and 10 are 0, 01 is +1, 11 is -1

Spine segment (108 bits, ring bits 1,016 + b for segment bit b). Bits 0 to 52 are
configuration, copied by an update. Bits 53 to 107 are status, loaded by the snapshot; an
update ignores them and a shift passes them through.

.. list-table::
   :header-rows: 1

   * - segment bits
     - field
     - reset
     - description
   * - 6:0
     - ``noise_first``
     - 0
     - first tap of the noise window; 127 reads as 0
   * - 9:7
     - ``noise_log2``
     - 0
     - the window has 2^L taps
   * - 17:10
     - ``noise_scale``
     - 0
     - noise threshold factor, unsigned 5.3
   * - 25:18
     - ``peak_scale``
     - 0
     - peak threshold factor, unsigned 0.8
   * - 34:26
     - ``search_len``
     - 0
     - positions searched back from the peak
   * - 47:35
     - ``frame_symbols``
     - 0
     - frame length limit in symbols; 0 and values above 4,096 mean 4,096
   * - 51:48
     - ``mag_shift``
     - 0
     - right shift of the record magnitudes
   * - 52
     - ``bist_start``
     - 0
     - each commit with this bit set requests one memory BIST run
   * - 68:53
     - ``bist_fail``
     -
     - bit 4q + m: macro m of lane q failed the last BIST run (m: 0 A even, 1 A odd,
       2 B even, 3 B odd)
   * - 69
     - ``bist_done``
     -
     - a BIST run has finished since the core reset
   * - 70
     - ``bist_busy``
     -
     - BIST requested or running
   * - 71
     - ``update_pending``
     -
     - an update waits for its commit
   * - 72
     - ``frame_active``
     -
     - a frame is accumulating, from ``sync_detect`` to the last write of its last symbol
   * - 73
     - ``detector_busy``
     -
     - a buffer is waiting, detecting or held
   * - 74
     - ``record_waiting``
     -
     - ``res_valid`` is high
   * - 75
     - ``fifo_overrun``
     -
     - the sample FIFO has overrun since the core reset
   * - 91:76
     - ``frames_started``
     -
     - frames started since the core reset, restarts included, modulo 2^16
   * - 99:92
     - ``frames_lost``
     -
     - frames refused since the core reset, saturating at 255
   * - 107:100
     - ``frames_abandoned``
     -
     - frames abandoned since the core reset, saturating at 255

Every status field is zero after a core reset, which the ring shows from the snapshot of the
next update. The snapshot of ``update_pending`` is taken one cycle after the earliest commit of
the update that triggered it, so it reads 1 exactly when that update is still waiting for its
commit, and 0 when it was committed or dropped.

Configuration registers (pending and active, in the core domain) are cleared by the core reset.
The ring shift registers are cleared by the ring reset and keep their contents through a core
reset, so a host can reload the configuration after a core reset by a bare update.

Scan capture. With ``test_mode`` high and ``scan_en`` low every clock gate is open
(*Masthead-CIR specification*, Modes). A lane segment is held only by its gate, so it moves one
place towards ``ring_out`` at every rising edge of ``clk_ring`` whatever ``ring_shift`` is, and
lane 0 takes in the spine segment's bit 0. The spine segment keeps its bits unless ``ring_shift``
is high or a status snapshot loads. ``test_mode`` changes while ``clk_ring`` is low. With
``ring_shift`` low and no update in the six ring cycles before, ``ring_out`` shows the bits that
the ring held when capture began:

.. list-table::
   :header-rows: 1

   * - rising ``clk_ring`` edges since ``test_mode`` rose
     - ``ring_out``
   * - 0
     - ring bit 0
   * - k = 1 to 1,015
     - ring bit k
   * - 1,016 and later
     - ring bit 1,016 (spine segment bit 0)

Capture also loads the pending and active code and configuration and the result data register
in every core cycle, and a tester that pulses one clock at a time can leave a handshake between
the domains half done. The host therefore leaves capture by driving ``test_mode`` low and then
pulsing all three resets together for at least the minimum length given under Resets. The ring
then holds zeros and must be loaded and updated before the next frame.

Memory BIST
-----------

A commit with ``bist_start`` set requests one run. A second such commit while a request still
waits to start adds nothing, and one during a run requests one more run. From the request, new frames are refused.
The run starts when no frame accumulates, the detector is idle, and no buffer is waiting or
held. A record in the result register does not delay it. The run drives all 16 macros in
parallel through their BIST pins with this march on every word, with the data background
applied to all 64 bits and every bit mask bit set::

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

Every BIST read is compared in the lane against the expected background on all 64 bits, and
a mismatch sets that macro's fail bit until the next run clears it. Both the functional and
the BIST enables of every macro are low for at least one cycle on each side of a change of
``A_BIST_EN``. At the end, ``bist_done`` is set and ``bist_busy`` clears. The run leaves both
buffers holding zero, and the next frame overwrites them as usual.

The status field ``bist_fail`` takes the lanes' fail bits only when a run ends. It reads zero
until the first run has finished, and during a later run it still shows the run before.

The march finds every stuck-at and transition fault, which at least two of its elements read
wrong, and every idempotent coupling fault between cells of two different words. A coupling
fault is read wrong by one element only, which depends on where its aggressor lies, so the
direction of every element matters:

.. list-table::
   :header-rows: 1

   * - the aggressor's write
     - sets the victim to
     - element that finds it, aggressor below the victim
     - element that finds it, aggressor above the victim
   * - rising
     - 0
     - 4, down (r1, w0)
     - 2, up (r1, w0)
   * - rising
     - 1
     - 1, up (r0, w1)
     - 3, down (r0, w1)
   * - falling
     - 0
     - 2, up (r1, w0)
     - 4, down (r1, w0)
   * - falling
     - 1
     - 5, up (r0)
     - 3, down (r0, w1)

Elements are numbered from 0 in the order above. For example, with the aggressor at word 40
and the victim at word 20 of the same bit, a falling write sets the victim in element 2 and
element 3 reads it. If elements 0 to 2 ran down and element 3 up, with element 4 still down, no
read would see that fault.

Resets
------

Each reset pin is asynchronous active low. Its assertion acts at once, except on the core side
of a sample reset (below). Its release is synchronized by two flops in each domain that it
resets. The core reset then passes one more release flop in the spine and in each lane, so
every core register leaves the reset at the third rising edge of ``clk_core`` after the pin
rises, and the cycle after that edge is the first normal core cycle. In test mode the pin
drives the flops directly. Each reset must be low for at least 200 ns with all three clocks
running, which covers five ring cycles and every synchronizer and handshake that it clears.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the other domains see
   * - ``rst_sample_n``
     - sample capture, requantizer, FIFO write side
     - within three core cycles of the assertion (at edge E_s, below) the core side clears
       the FIFO read side and the group count, abandons a frame that is taking groups and
       sets ``abandoned``; records, the ring and the configuration are kept
   * - ``rst_core_n``
     - everything on ``clk_core`` in the spine and the lanes: frames, buffers' states,
       detector, result register, configuration, status, BIST
     - the sample side clears its FIFO write side; the ring keeps its shift registers, a
       status load in progress completes with the snapshot taken before the reset, and a
       snapshot whose capture meets the reset is not loaded, so the ring keeps its status
       bits (below)
   * - ``rst_ring_n``
     - the ring shift registers, the status snapshot and both sides of its handshake
     - the core ignores ``ring_update`` until the ring domain has left this reset;
       configuration and frames are kept, and an update under way is taken by every segment
       or dropped by every segment (below)

The core side sees a sample reset through a two-flop synchronizer on ``clk_core`` and acts on
it at one edge E_s, the second or third rising edge of ``clk_core`` at that synchronizer after
the fall reaches it. The clock reaches the synchronizer about 1.2 (fast corner) to 2.6 ns (slow
corner) later than the reset does, so counted at the pins E_s is the first, second or third
rising edge after the fall. The FIFO read side and the group count are cleared just after E_s,
and no later edge takes a group until the release. A frame that is still taking groups in the cycle after E_s is
abandoned, and a frame whose last group was taken at E_s or before completes with its record.
A frame that starts while ``rst_sample_n`` is low takes group 0 after the release as its first
group if its ``sync_detect`` is sampled at E_s or later, and is abandoned if it is sampled
before E_s. The core reset sets the synchronizer's output to a sample reset, so the read side
leaves a core reset two core cycles after the rest of the core, and a sample reset that is
still low at the core's release is not acted on a second time.

A core reset that asserts after an update is taken and before the core edge that follows its
status snapshot stops that status load, and one that asserts later lets it complete. Near that
edge either can occur, but the ring never loads a snapshot taken from status that the reset
had cleared in part.

The spine alone synchronizes ``ring_update`` and takes the update in one register. At the
lanes' copy edge, two edges later, the core samples the ring reset for the copy check. A ring
reset whose assertion the check sees may have cleared part of an image before a copy, so the
update is dropped in every segment, together with an earlier update that was still waiting
for its commit, and the old active values stay. A ring reset that asserts after that edge
leaves the update taken by every segment, since every segment has copied. From the edge that
takes the update until one cycle after the lanes' copy, the lanes' segments are held, so the
ring reset reaches them up to three core cycles (22.6 ns) plus the reset path after
``rst_ring_n`` falls, and ``ring_out`` can show the lanes' old bit 0 for that long.

The hold only keeps off a reset that asserts after it has risen. A latch after the hold lets
the lanes' ring reset rise only with the spine's synchronized ring reset, so a ring reset that
asserts within the cancel path before the edge that takes the update, as the hold rises, keeps
the lanes in reset throughout. Where the two meet within about 0.2 ns, the lanes' reset can
carry a short pulse. The check drops the update in every such case (*Masthead-CIR design
review*, D10 and L5). Releases up to 1.3 have no latch and release the lanes' segments for up
to three core cycles in that case.

For example, with the update taken at edge E1, the lanes copy at E3. A ring reset asserted a
full core cycle before E1 cancels the update before it is taken. One asserted closer to E1,
within the cancel path (about 4 ns from the pin at the slow corner), or anywhere between
E1 and E3, lets the update be taken and then dropped by the check. One asserted 1 ns after
E3 leaves every segment with the new values at the commit. Release 1.0 took the update with
several registers at E1 and had no check, so a reset a few hundred picoseconds before E1
could commit a cleared image (*Masthead-CIR design review*, D5).

No port accepts a transfer while the logic behind it is in reset: ``sync_*`` strobes and
``res_ready`` are ignored during a core reset, samples during a sample reset (no group is
written), and ``ring_shift`` and ``ring_update`` during a ring reset. After the release, the
first cycle is a normal cycle: a ``sync_detect`` in the first core cycle after the internal
core reset releases starts a frame.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring commit and ``sync_detect`` in one cycle
     - cannot happen: the commit waits for a cycle with ``sync_detect`` low; the frame uses
       the values active in the cycle of the strobe
   * - ring update during a frame
     - copied to pending at once; committed in the first cycle after a last write in which
       no frame accumulates and ``sync_detect`` is low, so frames that each start before the
       previous frame's last write keep it pending; the frame keeps the old code and settings
   * - ring update during detection
     - committed at once; detection uses the settings copied at its frame's start
   * - BIST request during a frame, a detection or with a buffer waiting or held
     - the run waits; new frames are refused while it waits and while it runs
   * - BIST request with a record waiting on ``res_ready``
     - the run starts at once if no buffer is held
   * - ``sync_detect`` during BIST
     - refused and counted in ``lost`` and ``frames_lost``
   * - ``sync_detect`` while a frame takes groups
     - the frame is abandoned and restarted in the same buffer
   * - ``sync_detect`` after a frame's last group, before its last write
     - a new frame starts in the other buffer if free; the old frame drains and completes
   * - detector reads and accumulation
     - never in the same buffer, so never in the same macro
   * - accumulation in a lane bank
     - a bank is never read in a cycle in which it writes; the spine inserts two idle slots
       at each symbol boundary (below), so steps and wraps keep the rule
   * - detection finishes with a record waiting
     - the detector holds its buffer until the record is taken, then forms the next record
       in the following cycle
   * - two step requests before one decision point
     - the later one is applied
   * - ``sync_sfd`` while no frame accumulates
     - ignored

Symbol boundaries. The group that contains S_(m+1) (the first sample of the next symbol) is a
boundary group. Its old-symbol correlations are issued in its own slot and its new-symbol
correlations two slots later, and the spine withholds two FIFO reads after the read that
completes its window, so both idle slots are empty. A correlation that would land on a lane
which writes in the same bank in the next or previous slot therefore never occurs. At 133 MHz
against 124.8 Mgroup/s there are 8.3 spare core cycles per symbol, of which these take two.

Lane partition ports
--------------------

``cir_lane`` is hardened and instantiated four times. Every output is driven by a register,
and every input except the clocks, resets, ``ring_update``, ``scan_en`` and ``test_mode`` goes
to a register before any macro pin or other logic of weight. Latencies are fixed.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``clk_ring``
     - in
     - 1
     - clocks
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1
     - resets, already synchronized (or the pin, in test mode) by the spine
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - in
     - 1, W, W
     - the lane's phase of a group; shifts the delay line when valid
   * - ``corr_valid``, ``corr_i``, ``corr_q``
     - out
     - 1, W+7, W+7
     - the correlation of the window whose newest group entered CORR_LATENCY (6) cycles
       earlier: valid 6 cycles after ``smp_valid`` at the input
   * - ``acc_valid``, ``acc_tap``, ``acc_buffer``, ``acc_load``, ``acc_i``, ``acc_q``
     - in
     - 1, 7, 1, 1, W+7, W+7
     - add the correlation into tap ``acc_tap`` of buffer ``acc_buffer`` (0 is A), or
       store it alone with ``acc_load``; read one cycle after the input register, written
       the cycle after
   * - ``rd_valid``, ``rd_tap``, ``rd_buffer``
     - in
     - 1, 7, 1
     - detector read request
   * - ``rd_data_valid``, ``rd_data_i``, ``rd_data_q``
     - out
     - 1, 24, 24
     - read data, READ_LATENCY (3) cycles after the request at the input
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 1, 1, 6, 1
     - BIST controls, registered at the lane edge and then driven to all four macros;
       ``bist_data`` is the background for writes and the expected value for reads
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of each macro (0 A even, 1 A odd, 2 B even, 3 B odd)
   * - ``ring_in``, ``ring_shift``, ``ring_out``
     - in, in, out
     - 1
     - the lane's ring segment, on ``clk_ring``
   * - ``ring_copy``
     - in
     - 1
     - core-domain copy strobe from the spine: ring segment to pending code
   * - ``ring_commit``
     - in
     - 1
     - core-domain commit strobe from the spine: pending code to active
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls; clock gates' test enable is ``scan_en | test_mode``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, stitched by the flow

Even taps (j even) of buffer A are in macro 0 at address j / 2, odd taps in macro 1 at
address (j - 1) / 2, and buffer B likewise in macros 2 and 3. A word holds I in bits 23:0 and
Q in bits 47:24. Functional writes mask bits 63:48.
