=========================
Belay-SSD specification
=========================

Belay-SSD is the SSS and PBCH-DMRS hypothesis detector of the cell searcher in an LTE/NR
handset modem. For each PSS candidate (a timing and a sector ID found earlier by the searcher)
it tests all SSS cell-group hypotheses by non-coherent partial correlation, keeps the three
best, and for NR picks the SSB index from the eight PBCH-DMRS hypotheses and writes channel
estimates and two phase estimates for the next stage. The block also carries the FFT engine's
256-bit symbol bus through two pipeline stages on its way to the PDSCH estimator.

The block is hardened as one flat ASAP7 block, ``belay_ssd``, at a core clock of 1105.92 MHz
(904.2 ps, nine cycles per 122.88 Msps sample). Because there is one level, timing is closed
and signed off on that level alone, and no flat timing run across a hierarchy is needed.

The arithmetic below is exact, and the reference model, the RTL and the testbench agree with it
bit for bit. Ports, word formats, registers and ordering rules are given in *Belay-SSD
interface*.


Operation
=========

The tone source delivers one occasion at a time, made of the 127 SSS resource elements (REs)
and the 576 PBCH REs of one SS/PBCH block, for two receive antennas. The block stores two occasions.
Software then sends jobs, which run strictly in order:

- an NR SSS candidate, which tests the 336 cell groups N1 for one sector ID N2,
- an LTE SSS candidate, which tests the 168 cell groups in two stages,
- a DMRS pass, which tests the eight SSB-index hypotheses for a known cell ID and produces the
  estimates and phasors,
- a slot release, which frees a stored occasion for the next one,
- an apply-configuration job, which takes the threshold and rounding settings written over APB.

Each job returns its result words in job order. A full-load occasion is eight NR candidates on
both antennas, one DMRS pass and the release, and it must finish within 6,400 cycles while the
next occasion is ingested.

The detection method is the partial correlation of "SSS Detection Method for Initial Cell
Search in 3GPP LTE FDD/TDD Dual Mode Receiver", section III.B, equations (12) and (13). The
received SSS is multiplied by the reference of a hypothesis, summed coherently over short
segments, and the squared magnitudes of the segment sums are added. Short segments keep the
metric robust against frequency-selective fading, which a coherent sum over the whole sequence
is not. Here the metric is also summed over both antennas, and a hypothesis is accepted
against a threshold normalized by the received tone energy, as in the NR cell-search
evaluation of "NR-SSS RE mapping and cell ID false detection", Appendix A (Simulation
setting), which keeps the best normalized SSS correlations that pass a second threshold. The
NR SSS occupies the same 127 contiguous subcarriers as the PSS (same document, section
"Mapping of NR-SSS sequence to resource elements"), which lets four consecutive REs be read
and correlated together.


Data flow and units
===================

Each unit below is one module in one file. SRAMs, clock gates and synchronizers sit behind the
wrappers ``sram_256x64``, ``clock_gate`` and ``sync_2ff``.

``tone_ingest``
   Takes one RE per accepted beat, numbers the REs of an occasion, writes them to the tone
   banks and accumulates the tone energy of each antenna. It also keeps the state of the two
   slots and chooses the slot in turn.

``tone_banks``
   Eight 256 x 64 SRAMs (``fakeram_256x64``) in four facing pairs (0,4), (1,5), (2,6) and (3,7).
   Each pair has a channel with its read mux and read register, the two write buffers and the
   SRAM input registers. A read requested in cycle t delivers its 256-bit beat (four REs) in
   cycle t+3.

``correlator_array`` and ``correlator_lane``
   ``LANES`` lanes (16 by default) in groups of four. In each cycle a lane takes four REs per
   antenna and one reference per RE, and forms the partial-correlation metric of one hypothesis.

``sss_generator``
   One per lane. It produces the NR or LTE reference of the lane's hypothesis four positions per
   cycle and loads its next hypothesis at a pass boundary without a bubble.

``decision_unit``
   Applies the threshold and keeps the best three passing hypotheses of a candidate.

``dmrs_estimator`` and ``gold_generator``
   Eight Gold generators, one per SSB-index hypothesis, feed lanes 0 to 7 in the hypothesis
   pass. The estimate pass then forms the smoothed least-squares estimates, writes them to the
   estimate bank and accumulates the delay and frequency phasors on one complex
   multiply-accumulate.

``estimate_port``
   Owns the ninth ``fakeram_256x64``, which holds the estimates, and answers reads from the
   estimate port.

``job_sequencer``
   Queues jobs, schedules the bank reads and lane passes, and returns result words.

``apb_registers``
   Holds the configuration in shadow registers on ``pclk`` and exchanges it with the core
   through a request and acknowledge handshake.

``symbol_bus_pipe``
   The two register stages of the symbol bus.


Occasions, slots and tone banks
===============================

RE numbering
------------

An occasion holds 703 REs, numbered in the order in which they arrive.

============  =============================================================
RE            Content
============  =============================================================
0 to 126      SSS, subcarriers 0 to 126 of the SSS (LTE: RE 0 to 61 carry
              the 62 SSS elements n = 0 to 61, RE 62 to 126 are sent but
              unused)
127 to 366    PBCH symbol 1, subcarriers k = 0 to 239
367 to 414    PBCH symbol 2, k = 0 to 47
415 to 462    PBCH symbol 2, k = 192 to 239
463 to 702    PBCH symbol 3, k = 0 to 239
============  =============================================================

Subcarrier k is counted within the 240 subcarriers of the SS/PBCH block (TS 38.211, section
7.4.3.1).

Slots and banks
---------------

Occasion n after a core reset is stored in slot n mod 2, in strict alternation. RE r is
written to bank r mod 8 at address 128 × slot + r div 8. A slot uses rows 0 to 87 of its half
of each bank.

A slot moves from FREE to FILLING on its first RE, to FULL 13 cycles after the edge that accepts
RE 702 (the slot in turn changes at that edge), and back to FREE when a release job for it runs.
Ingest waits while the slot in turn is FULL. Strict alternation keeps the mapping from occasions
to slots fixed when slots are released out of order.

Bank reads and writes
---------------------

Ingest writes at most one RE per cycle, and consecutive REs go to consecutive banks. A bank
therefore receives at most one write in any eight cycles. Each bank has a one-entry write
buffer, and a buffered write is performed in the first cycle in which its bank is not read.
This absorbs all conflicts provided that each read schedule leaves each bank a free cycle in
any eight. The schedules are:

- an SSS pass reads four consecutive REs a cycle, from banks 0 to 3 or banks 4 to 7, and leaves
  each bank free on alternate cycles,
- the DMRS hypothesis pass reads one RE a cycle, alternating between the two banks of one pair,
- the DMRS estimate pass reads symbol 1 and symbol 3 REs interleaved. These lie 336 REs apart
  in the same bank, which is then read on two cycles in a row. The pass reads at most two REs
  in six cycles from its pair.

Ingest therefore does not wait for a read. A write cannot find its bank's buffer still full,
and ``tone_banks`` asserts this in all simulations.

Tone energy
-----------

``tone_ingest`` accumulates, exactly and separately for each slot and antenna a, the tone energy
I² + Q² over three spans:

- E_nr[a], over RE 0 to 126,
- E_even[a], over the even REs 0, 2, ... 60 (31 REs),
- E_odd[a], over the odd REs 1, 3, ... 61 (31 REs).

Each sum fits 40 bits unsigned.


Lane arithmetic
===============

The same lane arithmetic serves the SSS passes and the DMRS hypothesis pass. A beat carries
four REs (positions k = 0 to 3) per antenna with a four-bit valid mask, and a masked RE is zero
before it reaches the lanes.

Sign and swap
-------------

Each reference is ±1 or a QPSK symbol. It is expressed as a rotated index q, and the lane only
signs and swaps. The lane forms z = y × conj(q), where y = I + jQ is the received RE:

===  ==========  ==========  ==========
q    Reference   z.I         z.Q
===  ==========  ==========  ==========
0    1           I           Q
1    j           Q           −I
2    −1          −I          −Q
3    −j          −Q          I
===  ==========  ==========  ==========

Segment sums and metric
-----------------------

For each antenna and component (I and Q):

1. The four-tone sum, the sum of z over the four positions of the beat, is registered. It is
   exact (19 bits).
2. The running sum R adds the four-tone sum in one cycle. R is 21 bits, two's complement, and is
   restarted at each segment. It wraps modulo 2^21. The only value that can wrap is +2^20
   (32 tones of +32768), which reads as −2^20.
3. At the end of a segment the segment sum S = R is shifted by the configured shift s. With
   s = 0 the value is S itself, and with s ≥ 1 it is floor((S + 2^(s−1)) / 2^s), which rounds
   half up.
4. The result is saturated to [−32768, 32767], giving u.

The segment energy is e = u.I² + u.Q² (32 bits unsigned), computed on the lane's squarer.
The metric M of a hypothesis is the exact sum of e over all segments of the pass and over all
enabled antennas, in 40 bits, which cannot overflow.

The antenna enables are fields of each job word, so they can change from one job to the next.
A disabled antenna's half of the datapath is held, not reloaded, for the whole job. Whatever it
holds from an earlier job or from power-up, its segment energy never reaches the metric, and a
job sees only the antennas that its own word enables.

Segments
--------

The segment length L is set in tones by the segment code C. A beat carries four SSS tones in
NR, two in LTE and one in a DMRS pass, and the length in beats depends on the job. Segments start
at the first beat of a pass, and the last segment ends at the last beat of the pass and may be
short.

====  ========  =========  ==========  ==========
C     L tones   NR beats   LTE beats   DMRS beats
====  ========  =========  ==========  ==========
0     8         2          4           8
1     16        4          8           16
2, 3  32        8          16          32
====  ========  =========  ==========  ==========

For example, an NR pass at C = 0 has 16 segments, the last of seven tones. A DMRS pass at C = 2
has five segments, the last of 16 tones.


Decision
========

``decision_unit`` forms T × E once per candidate, where T is the configured threshold
(16 bits unsigned) and E is the tone energy of the candidate, summed over its enabled antennas.
A hypothesis passes when

   256 × M ≥ T × E

compared exactly in 56 bits. T is thus the ratio M / E in units of 1/256. One hypothesis is
compared per cycle. The best three passing hypotheses are kept. A larger M ranks first, and on
equal M the lower hypothesis ID ranks first, whatever the order in which they arrive.
The IDs are compared explicitly because LTE stage 2 does not produce its IDs in ascending order.
A candidate can return zero to three hits.


NR SSS candidate
================

The reference follows TS 38.211, section 7.4.2.3. For cell group N1 = 0 to 335 and sector ID
N2 = 0 to 2:

   d(n) = (1 − 2 x0((n + m0) mod 127)) × (1 − 2 x1((n + m1) mod 127)),  n = 0 to 126

   m0 = 15 floor(N1 / 112) + 5 N2,  m1 = N1 mod 112

   x0(i + 7) = x0(i + 4) xor x0(i),  x1(i + 7) = x1(i + 1) xor x1(i)

with x0(0) = x1(0) = 1 and x0(1..6) = x1(1..6) = 0. The reference index is q = 0 where d = +1
and q = 2 where d = −1. Each ``sss_generator`` steps its two 7-bit LFSRs four positions per
cycle.

A candidate takes ceil(336 / LANES) passes of 32 beats. In pass p, lane l tests
N1 = p × LANES + l, and a lane whose N1 exceeds 335 gives no result. Beat j reads REs 4j to 4j+3
(banks 0 to 3 when j is even, banks 4 to 7 when j is odd, row j div 2) with mask 1111. Beat 31
has mask 0111, since RE 127 is the first PBCH RE. The hypothesis ID is N1, and the threshold uses
E = sum of E_nr[a] over the enabled antennas.


LTE SSS candidate
=================

The reference follows TS 36.211, section 6.11.2.1. Three sequences come from 5-bit LFSRs with
x(0..3) = 0 and x(4) = 1, each used as 1 − 2x:

- s~: x(i + 5) = x(i + 2) xor x(i),
- c~: x(i + 5) = x(i + 3) xor x(i),
- z~: x(i + 5) = x(i + 4) xor x(i + 2) xor x(i + 1) xor x(i).

With c0(n) = c~((n + N2) mod 31), c1(n) = c~((n + N2 + 3) mod 31) and
z1^(m)(n) = z~((n + (m mod 8)) mod 31), the candidate runs in two stages, as in the reference
method (section III.B, equations (8), (9), (12) and (13)), because the odd REs are scrambled by
the shift found on the even ones.

Stage 1 correlates the even REs (RE 2n', n' = 0 to 30) with the references
s~((n' + m) mod 31) × c0(n') for m = 0 to 30. It runs 16 beats per pass. With more than 16 lanes
a pass first idles ``LANES`` − 16 cycles, because the decision unit compares one hypothesis per
cycle, so a pass takes P = max(16, ``LANES``) cycles. Beat j reads REs 4j to 4j+3 with mask 0101,
and beat 15 has mask 0001. The shift m̂ is the m with the largest M, ties to the lower m. If m̂
fails the threshold against E = sum of E_even[a] over the enabled antennas, the candidate ends
there with no hits, and stage 2 is skipped.

Stage 2 starts once m̂ is known. It correlates the odd REs (RE 2n'+1) with
s~((n' + x) mod 31) × c1(n') × z1^(m̂)(n') for x = 0 to 30, with mask 1010 and 0010 in beat 15.
m̂ is known P + 16 cycles after the last beat of stage 1 (32 at 16 lanes, 40 at 24), and this wait
between the stages lies outside the full-load budget.

In both stages lane l of pass p tests m (or x) = p × LANES + l, and values above 30 give no
result, so each stage runs ceil(31 / LANES) passes, two at every offered ``LANES``. The stage-2
threshold uses E = sum of E_odd[a] over the enabled antennas.

Candidates queued behind one another run back to back. With two passes per stage, a candidate
that runs both stages takes 2P + (P + 16) + 2P = 5P + 16 cycles from its start to the start of
the next. A candidate whose m̂ fails the threshold ends when that is decided, P + 16 cycles after
its last stage-1 beat, and the next starts one cycle later, so it takes 2P + (P + 16) + 1 =
3P + 17 cycles. That is 96 and 65 cycles at 16 lanes, 116 and 77 at 20, 136 and 89 at 24.

An LTE candidate reads REs 0 to 61 alone. REs 62 to 126 and the PBCH REs of an LTE occasion
must still be sent, but their values change neither the result words nor the tone energy, which
is summed over REs 0 to 61 only.

Stage-2 IDs
-----------

A stage-2 shift x names up to two cell groups. For each N1 = 0 to 167, the pair (m0, m1) of
TS 36.211, table 6.11.2.1-1 is

   q' = floor(N1 / 30),  q = floor((N1 + q'(q' + 1) / 2) / 30),  m' = N1 + q(q + 1) / 2

   m0 = m' mod 31,  m1 = (m0 + floor(m' / 31) + 1) mod 31

The shift x yields ID N1 (subframe 0) if m0 = m̂ and m1 = x, and ID 256 + N1 (subframe 5) if
m1 = m̂ and m0 = x. Each ID found carries the metric of x and enters the decision separately.
The rule allows two IDs for one shift, but in table 6.11.2.1-1 (m1 − m0) mod 31 lies between 1
and 7, so no pair appears in both orders and a shift yields zero or one ID. With m̂ = 10, for
example, the shifts 4, 5 and 6 yield IDs 400, 375 and 349 in that order.


DMRS pass
=========

Hypothesis pass
---------------

With v = N_ID mod 4, the 144 DMRS REs m = 0 to 143 of TS 38.211, section 7.4.3.1 are:

=========  ===================================  ===================
m          Subcarrier                           RE
=========  ===================================  ===================
0 to 59    symbol 1, k = v + 4m                 127 + k
60 to 71   symbol 2, k = v + 4(m − 60)          367 + k
72 to 83   symbol 2, k = 192 + v + 4(m − 72)    415 + (k − 192)
84 to 143  symbol 3, k = v + 4(m − 84)          463 + k
=========  ===================================  ===================

All of them lie in bank (v + 7) mod 8 for even m and (v + 3) mod 8 for odd m, which form one
facing pair.

The reference of hypothesis i = 0 to 7 (the SSB index) follows TS 38.211, section 7.4.1.4.1,
with the Gold sequence of section 5.2.1:

   c(n) = x1(n + 1600) xor x2(n + 1600)

   x1(n + 31) = x1(n + 3) xor x1(n),  x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)

   c_init = 2^11 (i + 1)(floor(N_ID / 4) + 1) + 2^6 (i + 1) + (N_ID mod 4)

with x1(0) = 1, x1(1..30) = 0 and x2 initialized to c_init. Each ``gold_generator`` jumps the
1600-step offset with a constant GF(2) matrix in a few cycles. With c0 = c(2m) and
c1 = c(2m + 1), the reference of RE m is (a + jb) / √2 with a = 1 − 2 c0 and b = 1 − 2 c1, and
its rotated index is:

=========  ===
(c0, c1)   q
=========  ===
(0, 0)     0
(0, 1)     3
(1, 0)     1
(1, 1)     2
=========  ===

The index q is the reference turned by −45°, which turns all segment sums by the same phase and
leaves the metric unchanged apart from rounding.

The pass runs 144 beats. Beat m holds RE m alone, with a one-hot mask at position (RE mod 4)
in its half, and lanes 0 to 7 test i = lane number with the lane arithmetic above and segments of
L beats. The SSB index is the i with the largest M, ties to the lower i. No threshold applies.

Estimate pass
-------------

With the winning i, the least-squares estimate of RE m for each enabled antenna is

   e.I = a y.I + b y.Q,  e.Q = a y.Q − b y.I

that is y × (a − jb), exactly. The estimates are smoothed by [1 2 1]/4 within each run of
consecutive DMRS REs, the runs being m = 0 to 59, 60 to 71, 72 to 83 and 84 to 143:

   s_m = sat16(floor((e_(m−1) + 2 e_m + e_(m+1) + 4) / 8))

per component, where a neighbor outside the run is replaced by e_m itself. The division by 8
rounds half up, and sat16 saturates to [−32768, 32767]. Because the 1/√2 of the reference is
dropped in e and the sum is divided by 8 rather than 4, s_m equals the smoothed least-squares
estimate y / r divided by √2, in the units of the tone data.

The estimate of RE m is written to address m (0 to 143) of the estimate bank, in the layout of a
tone beat (antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q from the low bits up). A disabled
antenna's fields are zero.

Phasors
-------

Two phasors are accumulated over the enabled antennas, modulo 2^40, with the conjugate on the
earlier estimate:

- the delay phasor D, the sum of s_(m+1) × conj(s_m) over each consecutive pair m, m+1 in the
  same run (140 products per antenna), whose angle reflects the timing offset over four
  subcarriers,
- the frequency phasor F, the sum of s_(84+i) × conj(s_i) for i = 0 to 59 (symbol 3 against
  symbol 1, 60 products per antenna), whose angle reflects the frequency offset over two
  symbols.


Cycle budget
============

At 16 lanes an NR candidate takes ceil(336 / 16) = 21 passes of 32 beats, or 672 cycles, and
candidates of one slot run back to back without a bubble between passes. The estimate pass
issues one product per cycle to the multiply-accumulate. Each symbol 1 and symbol 3 pair of REs
gives about six products (two delay and one frequency product per antenna) and each symbol 2 RE
two. The pass takes about 60 × 6 + 24 × 2 = 408 cycles, or about 420 with its fill.

==================================================  ==========
Step                                                Cycles
==================================================  ==========
Eight NR candidates, 8 × 21 × 32                    5,376
DMRS hypothesis pass, 144 REs at one per cycle      144
Estimate and phasor pass                            about 420
Pipeline fill and drain, job turnaround, results    about 150
Total, against 6,400                                about 6,090
==================================================  ==========

The margin is about 310 cycles. The requirements allow 8 to 24 lanes, but at 15 lanes a
candidate takes 23 passes, and the eight candidates alone take 8 × 23 × 32 = 5,888 cycles, which
brings the total to about 6,600. The target therefore holds only from 16 lanes up. One bubble
cycle per pass would cost 8 × 21 = 168 cycles per occasion, more than half of the margin.
Ingest of the next occasion (703 beats) runs in parallel and does not wait for reads. The LTE
candidates and the wait between their stages are not part of this budget; section "LTE SSS
candidate" gives their time.


Clocking and resets
===================

Clocks
------

The core clock ``clk`` (904.2 ps) drives all interfaces except APB and scan. It has one tree,
entered from the south edge, built in three steps:

1. A clock gate whose flops lie in more than one 40 µm tile is split into clones, one for each
   tile, each beside its flops. Every gated subtree is then local. A gate whose enable comes from
   an input port through a few gates is kept whole, beside its enable's logic, since a clone far
   from the port leaves the enable too little of the period. The tone ingest's input gate is one;
   its flops, which placement spreads towards the tone banks, are gathered beside it first.
2. The tree builder balances the gate inputs and the free flops as ordinary sinks. The nine SRAM
   clock gates are taken off the net before it, sized to ICGx4 and placed beside their SRAM
   clock pins. After it, each is clocked by a buffer of its own on the tree net two levels above
   the leaf that clocks the flop driving its SRAM's chip enable (or the nearest leaf), so that
   the gate's own delay, about 60 ps at SS, is taken from the tree: the SRAM clock pin arrives 5
   to 40 ps after that leaf, about where a pin hung on the leaf would.
3. The subtrees below the gates add 15 to 200 ps. Delay buffers in front of each early gate and
   each group of free flops bring them up to a common target at the slow corner, the 85th
   percentile of the flops' arrivals. A gate of step 1 whose flops arrive after the target is
   instead clocked from higher up the tree, since the port registers below it must lie within 5%
   of the period of the mean arrival.

The SRAM clocks stay about 75 to 105 ps earlier than the flops after balancing (run build_02,
slow corner, placement estimate), which gives their inputs hold margin and their read data more
time.
The APB clock ``pclk`` (10 ns, asynchronous to ``clk``) has a separate small tree in the APB
area. In scan shift mode (``shift``) both clocks run at 10 ns with ``scan_en`` at 1.

Clock gates are the kit's ICG cells behind ``clock_gate``, with SE driven by ``scan_en``. At
least 90% of the flops sit behind a gate. The lane enables, a few tens of bits per group that
gate some 3,000 flops in all, are registered for each group of four lanes and delayed by as many
stages as the data they gate. No enable net fans out to more than one group.

SRAM clocks
-----------

Each wrapper ``sram_256x64`` clocks its macro through one ``clock_gate``. The gate's enable is
the SRAM's registered chip enable, the flop output that also drives ``ce_in``, and its test enable
is ``scan_en``. An edge therefore reaches the SRAM in exactly the cycles in which it samples
``ce_in`` high. The SRAM's Liberty view charges 1.345 pJ for every clock edge, with ``ce_in`` low
as well as high, so an SRAM without an access draws leakage only.

With the fakeram model, ``rd_out`` holds its value through a cycle without an access. The design
does not use the held value, because it reads an SRAM's read data only in the cycle after a read
of that SRAM:

- In ``tone_banks`` a read hit sets the bank's registered chip enable, the SRAM reads at the next
  edge, and the pair's read register ``beat_q`` loads at the edge after that. Its gate opens on
  ``read_valid_q2``, and ``read_half_q2`` and ``read_mask_q2`` select the bank. These are the read
  request's valid, half and mask delayed by two cycles, so they name the bank that was read.
- In ``estimate_port``, ``read_pending`` is set in the cycle after an SRAM edge with the chip
  enable high and the write enable low, and only then does the gate of ``est_rsp_data`` open.

A core reset can drop a read in flight, but it does not make a register take read data in another
cycle. The rule holds in functional mode. In scan shift (``scan_en`` at 1) every clock gate is
open, and the SRAMs and both read registers are clocked in every cycle.

Clock-domain crossings
----------------------

The only crossings between ``clk`` and ``pclk`` are the two reset synchronizers, the request
and acknowledge synchronizers of the configuration handshake, and the held configuration and
status words that the handshake qualifies. Each is constrained by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period, with ``set_false_path -hold``, because the data
must settle within one period of the receiving clock but has no hold relation to it.

Resets
------

Each reset pin (``rst_n`` for the core, ``presetn`` for APB) is asynchronous and enters a
two-flop synchronizer in its domain. The synchronizer flops have no reset. The reset reaches
the logic from the second rising edge of the domain's clock after the pin falls, and leaves it at
the second rising edge after the pin rises. Registers that need a reset value reset
synchronously, and the clock must run during reset. Such a register runs on the free clock or
sits behind a gate whose enable includes the synchronized reset, because a closed gate would
block a synchronous reset.

A ready output is low while the logic behind it is in reset, and no port accepts a transfer in
reset. The symbol bus pipe takes no reset at all. Its two valid bits run on the free clock and
clear themselves two cycles after power-up, and beats pass through unchanged while the rest of
the block is reset.

Each domain can be reset alone:

- A core reset alone restarts ingest at RE 0 of slot 0 with both slots FREE, and loses all
  queued jobs, jobs in flight, result words and pending estimate reads. The tone source must
  restart at an occasion boundary with it, because the tone port carries no occasion marker. The core
  then requests a copy of the configuration by itself and keeps ``job_ready`` low until the copy
  arrives. It does not run on reset values that software did not write. It raises that request
  only after the acknowledge has been low for 63 cycles, so that no late answer to a request
  that the reset withdrew is taken for the new one (``pclk`` period at most 28 ``clk`` periods).
- An APB reset alone returns the shadow registers to their reset values. The core keeps its
  copy until the next apply job.

*Belay-SSD interface*, section "Resets", gives what each port and state does in either case.


Timing budgets
==============

Setup is closed at SS (0.63 V, 100 °C) and hold at SS and FF, with 5% OCV derates, 27 ps setup
and 8 ps hold uncertainty, in both modes.

Of the 904.2 ps period, 27 ps go to uncertainty. The derates on the data path and on the
unshared parts of the launch and capture clock paths take about 95 ps more. About 780 ps
remain for a register-to-register path at SS. The heaviest paths planned against this are the
lane's running sum (a 21-bit add of the registered four-tone sum, with the segment restart
select) and the fan-out of the 256-bit tone beat, which is therefore registered once in the bank
channels and once more for each group of lanes.

Port budgets are input and output delays against the mean clock arrival. The clock latency
then cancels, and only the period, the uncertainty and the derate on the path itself remain:

- an input with the tightest outside budget (360 ps, tone ingest and symbol bus in) leaves
  904.2 − 27 − 360 = 517 ps, or about 490 ps after the derate, from the pin to the first
  register,
- an output with the tightest outside budget (450 ps) leaves 904.2 − 27 − 450 = 427 ps, or
  about 420 ps for clock-to-output of the last register and the wire to the pin.

Each port register is therefore placed beside its pin.

The SRAMs have a typical view only (clock-to-output 218 ps, setup and hold 50 ps) and get a
10% derate. Any figure on a path through them is an estimate. The read data are registered
in the cycle after the read. Each SRAM input is driven straight from a flop, and a 50 ps hold
time on a short path from a flop beside the macro needs about five hold buffers at FF on each of
the 74 inputs of each SRAM, some 3,300 cells in the channels between the macros.


Floorplan
=========

Core size
---------

The core is a rectangle with an aspect ratio of 2:1, wide east to west, to fit between the FFT
engine and the PDSCH estimator. Its area follows from 53% utilization, counted as standard cells
(taps included, fill and decap excluded) plus the nine macros over the core area:

=====================================================  ===============
Item                                                   Area
=====================================================  ===============
Synthesized standard cells, about 41,500               about 7,400 µm²
Tree and hold buffers added in layout, about 6,600     about 700 µm²
Nine macros, 16.72 µm × 42.0 µm each                   6,320 µm²
Total                                                  about 14,420 µm²
Core area at 53%                                       about 27,200 µm²
=====================================================  ===============

A 2:1 rectangle of 27,200 µm² is about 234 µm by 117 µm. That was the first estimate. The
floorplan script now derives the core from the synthesized area, the scan swap, the taps, an
allowance for growth in layout and the macros. For run place_02 it printed:

=====================================================  ===============
Item                                                   Area
=====================================================  ===============
Synthesized standard cells                             18,166 µm²
Scan flops swapped in (18,799 flops)                   1,370 µm²
Taps (about 9,210)                                     269 µm²
Growth in layout, 15% (hold, tree and repair buffers)  2,930 µm²
Nine macros                                            6,320 µm²
Total                                                  29,054 µm²
Core at 53%                                            54,819 µm²
=====================================================  ===============

which is 331.56 µm by 165.78 µm in 614 rows. The 15% growth replaced the plan's 700 µm², which
fitted a block a third of this size.

The RTL was frozen with run signoff_01, whose global route measured 21,940 µm² of standard cells
with taps and 6,320 µm² of macros, 51.1% of its 332.64 µm by 166.32 µm core. Detailed routing adds
no cells apart from fill. The 2:1 core at 53% is therefore 53,321 µm², or 326.56 µm by 163.28 µm,
in a die of 328.72 µm by 165.44 µm (54,384 µm²). The measured growth in layout was 10.2% of the
synthesized and scan-swapped cells, so the floorplan now takes 10%, which gives 606 rows and a
core of 327.24 µm by 163.62 µm (52.8% with the same cells). Sign-off holds the die to 54,700 µm²
as a goal.

Placement
---------

::

              north: job_* (x 177 to 245)      result_* (x 246 to 322)
   +---------------------------------------------------------------------+
   |        | B1 |c| B5 | B3 |c| B7 | lanes,             | decision,      |
   | ingest | MY |h| R0 | MY |h| R0 | groups 2 and 3     | sequencer      |
   |        |----+-+----+----+-+----+--------------------+--------+      |
   | tone_* | B0 |c| B4 | B2 |c| B6 | lanes,             | DMRS   | EST  | est_*
   |        | MY |h| R0 | MY |h| R0 | groups 0 and 1     |        | R0   |
   +---------------------------------------------------------------------+
   | bus_in_* > stage 1 (x ~ 110)   APB, scan, clk    stage 2 (x ~ 219) > bus_out_*
   +---------------------------------------------------------------------+
              south: p*, pclk, presetn, scan_*, clk, rst_n

The tone banks stand in two columns of two facing pairs, between ingest on the west and the
lanes. A macro's signal pins are on M4 along one vertical edge, and each macro is placed only in
R0 or MY, with the pins of a pair facing each other across a channel of about 12 µm. The channel
holds the pair's read mux and registers and room for about five hold buffers on each SRAM input.
A pair is about 45 µm wide, and the two columns with their halos take about 95 µm of the width.
The lanes take the middle, groups 0 and 1 to the south and groups 2 and 3 to the north, and the
decision unit, sequencer and DMRS estimator take the east end.

The estimate bank stands at the east edge in R0, with its pins facing the DMRS logic. Its lower
edge sits above the bus band and its halo. The 257 ``bus_out`` pins fit below it and the
estimate port pins above it. Each macro has a halo, and soft blockages keep the placer out of
the narrow gaps between macros.

Pins
----

============  ===================================================================
Edge          Pins
============  ===================================================================
West          ``bus_in_*`` in the lowest 20 µm, ``tone_*`` above them
East          ``bus_out_*`` in the lowest 20 µm, ``est_*`` above the estimate bank
North         ``job_*`` (x 177 to 245 µm), ``result_*`` (x 246 to 322 µm)
South         APB, ``pclk``, ``presetn``, scan, ``clk``, ``rst_n``
============  ===================================================================

Bus band
--------

The symbol bus crosses the block from west to east. Its two stages are fenced at a third and
two thirds of the width (x about 110 µm and 219 µm), in a band of about 20 µm along the south
edge, and it runs on M4 and M6 there. The bus therefore does not pass between the banks and the
lanes, and each stage drives about 110 µm of wire. The bus pins use M4 and M6 in the lowest
20 µm of the west and east edges. With the estimate bank above a 15 µm band, its obstruction
left about 254 pin slots for the 257 ``bus_out`` pins, and a 20 µm band gives about a third more.


Power
=====

Static IR drop must stay within 3% per rail at the full-load power, with each SRAM at its Liberty
power (about 3 mW at the core clock). This limit covers the block's grid, from the bump pads on
its M9 straps to the cells.

Grid
----

``flow/pdn.tcl`` builds the grid at the floorplan. Standard-cell rails run on M1 and M2, straps
on M5 and M6 reach the rails and the SRAMs' M4 supply pins, sparse M7 straps join M6 to M8, and a
dense mesh on M8 and M9 spreads the current from the bumps. The block's supply pins are its M9
straps. Signals route on M2 to M7 and never above, so the mesh can take most of M8 and M9.

=====  ==========  ==========  ==========  ================  ====================
Layer  Direction   Width (µm)  Pitch (µm)  One rail (Ω/sq)   Signal tracks taken
=====  ==========  ==========  ==========  ================  ====================
M1/M2  rails       0.018       0.54        follow the rows
M5     vertical    0.12        2.16        8.3               27%
M6     horizontal  0.288       4.32        5.7               21%
M7     vertical    0.544       19.2        14.2              7%
M8     horizontal  2.0         6.0         1.20
M9     vertical    3.0         8.0         1.07
=====  ==========  ==========  ==========  ================  ====================

Each pitch holds one VDD and one VSS strap. The rail figure is the sheet resistance of one net's
straps, at sign-off's 0.401 Ω/sq for M7 to M9 and 0.463 and 0.38 Ω/sq for M5 and M6. M8 straps
are at the layer's 2.0 µm maximum width, with the 1.0 µm spacing that wide M8 and M9 need.

Current and drop budget
-----------------------

Run signoff_02 drew 120.6 mW at full load with 3 mW added to each SRAM's Liberty power, 172 mA on
each rail at 0.7 V (2.25 W/mm² over the core). The tone banks and the logic between them draw
52.9 mW on about 9,000 µm² in the north-west (5.9 W/mm²), and the rest of the core 1.5 W/mm².
With the SRAMs at their Liberty power alone the block draws 93.6 mW.

That run's grid had 1.6 µm M8 and M9 straps at 19.2 µm, and each bump entered it at one point. It
dropped 53.0 mV (7.58%) on VDD and 53.6 mV (7.66%) on VSS at the tone banks. With layers made
nearly ideal in turn, the worst VDD pin lost 48.7 mV in the feed, M9, V8 and M8, 3.6 mV from M7
to M5 and 0.8 mV below M5. A bump of current *I* into a mesh of sheet resistance *R*\ :sub:`s`
loses about (*I R*\ :sub:`s` / 2π) ln(*r*\ :sub:`cell` / *r*\ :sub:`pad`), where *r*\ :sub:`cell`
is the radius that the bump serves (about 40 µm) and *r*\ :sub:`pad` the radius of its entry.
At 19 mA a bump this gives about 50 mV for the old mesh. The new mesh lowers *R*\ :sub:`s`
about fourfold, and a 16 µm pad on two straps raises *r*\ :sub:`pad` from under 1 µm to about
6 µm.

The 3% limit (21 mV) is shared out as below, at the full power above.

============================================  ==========
Part of the path                              Budget
============================================  ==========
Bump pads into M9, M9, V8 and M8              1.2%
M7 to M5 with their vias                      0.6%
M4 pins, M1 and M2 rails and their vias       0.2%
Margin                                        1.0%
============================================  ==========

On signoff_02's placement and power the new grid and feed read 9.2 mV (1.31%) on VDD and
11.1 mV (1.59%) on VSS, median 2.2 mV, with ``scripts/estimate_ir.tcl``. That estimate repeats
the static analysis on a database with a rebuilt grid and reproduced signoff_02's own figures to
0.1 mV. M7 straps at 9.6 µm would read 1.22% and 1.29% but take 15% of the M7 tracks.

Feed model
----------

The parent provides flip-chip bumps on a 50 µm square array centred on the die, VDD and VSS on
alternate sites in a checkerboard: 7 by 3 sites, 11 VDD and 10 VSS, the first at
(14.70, 32.89) µm. Each bump has a 16 µm square pad above M9 that lands on the two M9 straps of
its net beneath it. ``flow/bump_sources.tcl`` writes this model as the sign-off configuration's
feed points, one for every 3.0 µm of strap under a pad, and stops on a pad that lies over no
strap of its net.

The power targets are measured on the final netlist with the activity of three testbench
workloads:

==========================================  ===========================================
Workload                                    Limit
==========================================  ===========================================
Idle (no job, symbol bus quiet)             at most 15% of full-load standard-cell power
One antenna, back-to-back candidates        at most 70% of full-load standard-cell power
==========================================  ===========================================

The one-antenna target rests on operand isolation. The group tone registers and the bank
channel registers are split by antenna, each half behind that antenna's clock gate, and a
disabled antenna's half is loaded with zero once and then held. Each antenna's references come
from a register behind the same gate. Once the enable of an antenna falls, its lane datapaths
do not toggle.


Vt plan
=======

Flops, the clock trees and most logic use LVT. RVT is used where slack allows, to save leakage.
SLVT is used only on critical paths, within the specification's limit of 32% of the cells.


Scan
====

The design has full scan with synchronous resets. The scan ports stand in the RTL with
``scan_out`` tied low. The flow assigns the flops to 16 chains by location after placement and,
once the clock tree is built, orders each chain along the tree, so that neighbours share a leaf or
a close branch and the shift paths need few hold buffers. A chain does not mix ``clk``
and ``pclk`` flops, and no lockup latch is needed. No chain ends on the first stage of a
synchronizer, because the route to ``scan_out`` would load that stage's output and take from its
resolution time. In ``shift`` mode ``scan_en`` is 1 by case analysis. In ``func`` mode
``scan_en`` is 0, the scan inputs are blocked, and ``scan_out`` carries a false path, because it
is read only in shift.


Size
====

The planned size is about 48,000 placed cells, half of them in the array. About 10,000 flops are
expected, and scan flops are large on ASAP7 (``SDFHx1_ASAP7_75t_L`` is 1.08 µm by 0.27 µm,
or 0.29 µm²).

=================================================  ================
Unit                                               Planned cells
=================================================  ================
Correlator array, 16 lanes with generators         22,000
Tone bank channels and broadcast registers         4,000
DMRS estimator with Gold generators                5,000
Ingest with tone energy                            2,500
Decision, sequencer, queues                        4,500
APB registers, synchronizers, symbol bus           3,500
Synthesized total                                  about 41,500
Tree and hold buffers added in layout              about 6,600
=================================================  ================

The layout allowance is made of about 3,300 hold buffers on the SRAM inputs (9 macros × 74
inputs × 5), about 2,800 for flop hold repair and about 500 in the clock trees. ``LANES`` is set
after the first synthesis, in multiples of four within 16 to 24, such that the synthesized count
plus this allowance comes nearest 48,000 placed cells. If 16 lanes are already above it, the
planned size is corrected instead.

Measured size
-------------

The first synthesis (run place_01) gave 136,576 cells, and the re-pipelined RTL of run place_02
gives 133,671 cells in 18,170 µm² of standard cells, with 18,799 flops. Flat synthesis keeps the
names of flops only, so the table counts flops by unit:

=================================================  ==============
Unit                                               Flops
=================================================  ==============
Correlator lanes, 16 with generators and squarers  9,204
Group broadcast registers and enables              1,341
DMRS estimator with Gold generators                2,570
Tone bank channels                                 1,445
Sequencer and result queue                         1,367
Ingest with tone energy                            1,054
Decision unit                                      1,026
Symbol bus pipe                                    514
Estimate port, APB registers, synchronizers        279
Total                                              18,799
=================================================  ==============

Sixteen lanes, the fewest that meet the throughput target, already give almost three times the
planned 48,000 placed cells, so ``LANES`` stays at 16 and the planned size is corrected to about
134,000 synthesized and about 160,000 placed cells. A lane holds two antennas of sign-and-swap,
four-tone and running sums in carry-save form, a shared rounding and squarer pipeline and its
metric and result registers, which the plan's 1,375 cells per lane could not hold. The
specification's limit on the synthesized count (1.5 times 96,000) still holds.

With the SRAM clock gates the RTL synthesizes to 134,406 cells with 19,246 flip-flops, nine more
gates and 458 fewer cells than release 1.0's synthesis, and its first layout (run build_01) holds
146,950 placed cells in 21,568 µm² of standard cells.


References
==========

- 3GPP TS 38.211, NR physical channels and modulation, sections 5.2.1, 7.4.1.4.1, 7.4.2.3 and
  7.4.3.1.
- 3GPP TS 36.211, E-UTRA physical channels and modulation, section 6.11.2.1.
- "SSS Detection Method for Initial Cell Search in 3GPP LTE FDD/TDD Dual Mode Receiver",
  section III.B, Non-coherent detection.
- "NR-SSS RE mapping and cell ID false detection", section "Mapping of NR-SSS sequence to
  resource elements" and Appendix A, Simulation setting.
