=======================
Belay-SSD interface
=======================

You feed Belay-SSD the tones of each SS/PBCH occasion on the tone port, send it jobs on the job
port, and collect its result words on the result port. A DMRS job also leaves channel
estimates, which you read on the estimate port. The threshold and rounding settings are written
over APB4 and taken into use by an apply job. The symbol bus passes through the block
unchanged. The arithmetic behind each result is defined in *Belay-SSD specification*.

All interfaces except APB and scan run on ``clk``. A valid/ready transfer takes place at a
rising edge of ``clk`` at which both valid and ready are 1. An output word is held stable while
its valid is 1 and its ready is 0.


Ports
=====

The ports are listed in the order of the module header of ``belay_ssd`` (parameter ``LANES``,
default 16).

===================  =====  =====  =====  ===============================================
Port                 Dir    Width  Clock  Use
===================  =====  =====  =====  ===============================================
``clk``              in     1             core clock, 904.2 ps
``rst_n``            in     1             core reset, active low, asynchronous pin
``pclk``             in     1             APB clock, 10 ns, asynchronous to ``clk``
``presetn``          in     1             APB reset, active low, asynchronous pin
``tone_valid``       in     1      clk    tone beat valid
``tone_data``        in     64     clk    one RE of both antennas
``tone_ready``       out    1      clk    tone beat accepted
``bus_in_valid``     in     1      clk    symbol bus in, valid
``bus_in_data``      in     256    clk    symbol bus in, data
``bus_out_valid``    out    1      clk    symbol bus out, valid
``bus_out_data``     out    256    clk    symbol bus out, data
``est_req_valid``    in     1      clk    estimate read request
``est_req_addr``     in     8      clk    estimate address
``est_req_ready``    out    1      clk    estimate request accepted
``est_rsp_valid``    out    1      clk    estimate response, one cycle
``est_rsp_data``     out    64     clk    estimate word
``job_valid``        in     1      clk    job valid
``job_data``         in     32     clk    job word
``job_ready``        out    1      clk    job accepted
``result_valid``     out    1      clk    result word valid
``result_data``      out    64     clk    result word
``result_ready``     in     1      clk    result word taken
``paddr``            in     12     pclk   APB address (bytes)
``psel``             in     1      pclk   APB select
``penable``          in     1      pclk   APB enable
``pwrite``           in     1      pclk   APB write
``pwdata``           in     32     pclk   APB write data
``pstrb``            in     4      pclk   APB byte strobes
``pprot``            in     3      pclk   APB protection, ignored
``prdata``           out    32     pclk   APB read data
``pready``           out    1      pclk   APB ready
``pslverr``          out    1      pclk   APB error
``scan_en``          in     1             scan enable, 0 in functional mode
``scan_in``          in     16            scan chain inputs
``scan_out``         out    16            scan chain outputs
===================  =====  =====  =====  ===============================================

In the RTL ``scan_in`` is unused and ``scan_out`` is tied low. The chains are stitched by the
flow.


Tone ingest
===========

Each beat carries one RE for both antennas, in two's complement:

=======  ================
Bits     Field
=======  ================
15:0     antenna 0 I
31:16    antenna 0 Q
47:32    antenna 1 I
63:48    antenna 1 Q
=======  ================

You send the 703 REs of an occasion in the order given in the specification (section "RE
numbering"), and occasions back to back without a marker. The block counts the REs itself.
Occasion n after a core reset is stored in slot n mod 2. A slot is FREE, FILLING from its first
RE, FULL 13 cycles after the edge that accepts its last RE (the slot in turn changes at that
edge), and FREE again when a release job for it runs. ``tone_ready`` is 1 when the core is out
of reset and the slot in turn is FREE or FILLING. Ingest waits while that slot is FULL, even if
the other slot is FREE.


Jobs
====

Job word
--------

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
31:28    opcode
27       slot (opcodes 1 to 4)
26:25    antenna enable, bit 25 antenna 0, bit 26 antenna 1 (opcodes 1 to 3)
24:23    N2, the sector ID from the PSS (opcodes 1 and 2)
17:8     N_ID, the NR physical cell ID 0 to 1007 (opcode 3)
7:0      tag, returned in each result word of the job
=======  ==========================================================================

Bits that a job does not use are ignored.

======  =======================  ==============================================
Opcode  Job                      Result words
======  =======================  ==============================================
1       NR SSS candidate         0 to 3 SSS_HIT in rank order, then SSS_DONE
2       LTE SSS candidate        0 to 3 SSS_HIT in rank order, then SSS_DONE
3       DMRS pass                DMRS_HYP, then PHASOR parts 0, 1, 2 and 3
4       slot release             RELEASED
5       apply configuration      APPLIED
======  =======================  ==============================================

Opcodes 0 and 6 to 15 are illegal.

Errors
------

A job word is checked in the order below. The first fault found discards the job and returns
one ERROR word with its code, in job order. An erroneous job does not wait for its slot.

====  ==============================================
Code  Fault
====  ==============================================
1     illegal opcode
2     antenna enable 00 on opcodes 1 to 3
3     N2 = 3 on opcodes 1 and 2
4     N_ID above 1007 on opcode 3
====  ==============================================

Order and flow control
----------------------

Jobs run strictly in the order accepted, and all result words of a job are emitted before the
first word of the next. Opcodes 1 to 4 wait until their slot is FULL, and each works on the
occasion that its slot holds at that moment. A job that is queued while its slot is FREE or
FILLING, or directly behind the release of its own slot, therefore waits for ingest and works on
the occasion that is then stored in the slot.

An apply job waits until all earlier jobs have written their words into the result FIFO, taken
or not, and the lanes, the decision unit and the DMRS estimator are idle. Behind a DMRS job this
means that the job's bank reads, its phasor accumulation and all its estimate writes are
complete, so the whole DMRS job runs with the configuration that was in use when it started.

The job queue holds four jobs. A job leaves the queue when it starts, but a running apply job
keeps its place until its APPLIED word is written. ``job_ready`` is 1 when the core is out of
reset, a configuration copy has arrived since the core reset, and the queue is not full.

Because jobs run in order, a job that waits for its slot also holds back all later jobs. If
you queue a job for a FREE slot that is not in turn ahead of the release of the slot in turn,
ingest cannot fill the first slot and the queue stops. Queue the release first.


Results
=======

Result word
-----------

Each result word carries its type in bits 63:60 and the job's tag in bits 59:52. Bits not
listed for a type are 0.

====  ==========  ==========================================================================
Type  Name        Fields
====  ==========  ==========================================================================
1     SSS_HIT     51:50 rank (0 is best), 49:41 hypothesis ID, 39:0 metric M
2     SSS_DONE    51:50 number of hits (0 to 3), 49 LTE (1 for an LTE candidate),
                  48:44 LTE stage-1 shift m̂ (0 for NR), 43:42 antenna enable
                  (42 antenna 0, 43 antenna 1), 39:0 tone energy E of the last
                  threshold test (E_nr for NR, E_odd for LTE, or E_even when LTE
                  stage 1 fails and stage 2 is skipped)
3     DMRS_HYP    51:49 SSB index (0 to 7), 39:0 its metric M
4     PHASOR      51:50 part (0 delay real, 1 delay imaginary, 2 frequency real,
                  3 frequency imaginary), 39:0 value, two's complement
5     RELEASED    51 slot
6     APPLIED     22:20 shift s, 17:16 segment code C, 15:0 threshold T, the values now
                  in use
15    ERROR       51:48 code, 31:0 the job word
====  ==========  ==========================================================================

An NR hypothesis ID is the cell group N1 (0 to 335). An LTE hypothesis ID is N1 for subframe 0
and 256 + N1 for subframe 5 (N1 = 0 to 167).

Backpressure
------------

Result words wait in a FIFO of 16 words. A job starts only when the FIFO has room for all
words still owed by the jobs already started plus the most that this job can return (4 for an
SSS candidate, 5 for a DMRS pass, 1 for any other job or an error). If you hold
``result_ready`` low, the block therefore stops starting jobs, then fills its job queue and
drops ``job_ready``. No result word is ever lost or overwritten, and ingest continues until the
slot in turn is FULL.


Configuration registers
=======================

The registers are on APB4 at ``pclk``. ``pready`` is 1 outside reset, and transfers
complete with no wait state. ``pstrb`` gates the bytes of a write to a read-write register.
Unused bits of a register read as 0 and ignore writes.

=======  =========  ======  =============================================  =============
Address  Name       Access  Fields                                         Reset
=======  =========  ======  =============================================  =============
0x000    ID         RO      31:0 block identifier                          0x55D0_0100
0x004    THRESHOLD  RW      15:0 threshold T                               0x0000_0100
0x008    SEGMENT    RW      1:0 segment code C, 6:4 shift s                0x0000_0021
0x00C    STATUS     RO      core status snapshot, see below                none
=======  =========  ======  =============================================  =============

Every other value of ``paddr``, including one whose bits 1:0 are not 0, is unmapped. A read of
an unmapped address returns 0 with ``pslverr`` = 1. A write to an unmapped address or to a
read-only register has no effect and returns ``pslverr`` = 1. ``pprot`` is ignored.

Segment code C selects a segment of 8 (C = 0), 16 (C = 1) or 32 tones (C = 2). C = 3 acts as 2.
It reads back as 3 and is reported as 3 in APPLIED.

STATUS is the core's state at the moment of the last configuration handshake:

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
1:0      slot 0 state (0 FREE, 1 FILLING, 2 FULL)
3:2      slot 1 state
4        slot in turn for ingest
7:5      jobs in the queue, the apply job that takes the snapshot included
15:8     ERROR words written into the result FIFO since the core reset,
         saturating at 255
23:16    apply jobs completed since the core reset, modulo 256
=======  ==========================================================================

The snapshot is taken when the core raises its request, and the apply count that it shows
does not yet include the apply that took it. STATUS has no reset value. It is defined from
the first handshake after power-up, which the core starts by itself after its reset.

Applying a configuration
------------------------

A write goes to a shadow register and changes nothing in the core. An apply job (opcode 5), in
job order, takes a copy of the shadow through a four-phase handshake:

1. The core raises its request and holds the status snapshot.
2. The ``pclk`` side sees the request, freezes a holding copy of the shadow, captures the
   status and raises its acknowledge.
3. The core sees the acknowledge, takes the holding copy and drops its request.
4. The ``pclk`` side drops its acknowledge. When the core sees it low, the apply is done and
   the APPLIED word is emitted.

The copy then applies to all later jobs. The handshake takes a few ``pclk`` cycles.

The copy is taken when the apply job runs, not when you queue it, and an apply job can wait
behind a long candidate run. Do not write THRESHOLD or SEGMENT between queuing an apply job and
receiving its APPLIED word. The APPLIED word is your indication that the copy has been taken, and
it reports the values taken. A write for a later apply job must therefore wait for the APPLIED
word of the earlier one, or it is taken by the earlier one.


Estimate port
=============

The estimate bank holds 256 words of 64 bits. A DMRS job writes the estimate of DMRS RE m to
address m (0 to 143), in the layout of a tone beat, with a disabled antenna's fields 0.
Addresses 144 to 255 are not written. The bank is not cleared by a reset, and a word that has
not been written since power-up is undefined.

You send a read as ``est_req_valid`` with ``est_req_addr``, and it is accepted at a rising edge
at which ``est_req_ready`` is 1. You can send one request per cycle. Each accepted request gets
one response, in order, as ``est_rsp_valid`` = 1 for one cycle with the word on
``est_rsp_data``. The response port has no ready, and you must take each response as it comes.

With no estimator write pending, a request accepted at edge n is answered with
``est_rsp_valid`` = 1 sampled at edge n + 3. Estimator writes go first. A read that meets a
write is held until the bank is free, and its response comes later by the cycles it was held.
``est_req_ready`` is 0 while a request is held.


Symbol bus
==========

The symbol bus is a pure pass-through with two register stages and no backpressure. A beat
sampled on ``bus_in_valid`` and ``bus_in_data`` at rising edge n is sampled on
``bus_out_valid`` and ``bus_out_data`` at edge n + 2, whatever else the block is doing.
``bus_out_data`` is meaningful only while ``bus_out_valid`` is 1.

The pipe has no reset. Its valid bits run on the free clock and are known two cycles after
``clk`` starts, provided ``bus_in_valid`` is driven to a known value. A core reset does not
affect it. Beats presented before, during and after a reset all appear two cycles later.


Resets
======

Each reset pin is asynchronous and reaches the logic through a two-flop synchronizer in its
clock domain. The reset is in force from the second rising edge of that domain's clock after
the pin falls until the second rising edge after the pin rises, when it ends. The clock must run
while the pin is low, and you must hold the pin low for at least four cycles of its clock.
While a domain is in reset, no port of that domain accepts a transfer.

From the edge at which a reset ends, the ports follow their normal rules. In particular
``tone_ready``, ``est_req_ready`` and ``pready`` are 1 at once, and a transfer can take place at
the next edge. ``job_ready`` rises once the configuration copy arrives.

The core requests that copy once the acknowledge of the configuration handshake has been low for
63 ``clk`` cycles after the reset ends, because the ``pclk`` side can still answer a request that
the reset withdrew. The copy therefore arrives about 63 cycles plus one handshake after the
reset. This rule holds while the ``pclk`` period is at most 28 ``clk`` periods (25 ns).

================================  ==========================================  ==========================================
Port or state                     Core reset alone (``rst_n``)                APB reset alone (``presetn``)
================================  ==========================================  ==========================================
``tone_ready``                    0 in reset, then 1                          unaffected
ingest position and slots         both slots FREE, ingest at RE 0 of slot 0   unaffected
tone banks and energy             contents unreachable, overwritten by the    unaffected
                                  next occasions
``job_ready``                     0 in reset and until the configuration      unaffected, but a copy cannot be taken
                                  copy arrives                                until the APB reset ends
job queue, jobs in flight         lost                                        unaffected
``result_valid``, result FIFO     0 in reset, words not yet taken are lost    unaffected
``est_req_ready``                 0 in reset, then 1                          unaffected
``est_rsp_valid``                 0, requests not yet answered are lost       unaffected
estimate bank                     kept, partly rewritten if a DMRS estimate   unaffected
                                  pass was cut
symbol bus                        unaffected                                  unaffected
core configuration copy           requested again from the shadow as it is    kept until the next apply job
                                  then
shadow registers                  unaffected                                  reset values
STATUS                            last snapshot until the core's              last snapshot, no reset
                                  request replaces it
``pready``                        unaffected                                  0 in reset, then 1
``prdata``, ``pslverr``           unaffected                                  0 in reset
================================  ==========================================  ==========================================

After a core reset the core takes the shadow as it is, including writes that no apply job has
taken yet. The tone source must restart at an occasion boundary with a core reset, because the
tone port carries no occasion marker and ingest restarts at RE 0. The jobs and results that were
lost must be sent again.

An APB transfer that is in its access phase while the APB logic is in reset waits with
``pready`` low and completes in the first cycle after the reset ends.


Where requests meet
===================

Ingest and job reads on the tone banks
   Ingest writes a slot that is FREE or FILLING, and jobs read only FULL slots. A write and a
   read therefore do not meet on one address, but they do meet on one bank. The write then
   waits in that bank's one-entry buffer for a cycle without a read. It is not lost, and it does
   not stall ingest.

A job and a slot that is filling
   A job for a FREE or FILLING slot waits until the slot is FULL and then works on the occasion
   that has just been stored, however slowly the tones arrive.

A job and a slot that is being released
   A job queued before the release of its slot works on the occasion then in the slot. A job
   queued after the release waits until ingest has filled the slot again and works on the next
   occasion there. A release of a slot that is not yet FULL waits until it is FULL and then frees
   it, discarding that occasion.

A release and the reads in flight
   A release frees its slot only after all earlier jobs have issued their last bank reads. For a
   DMRS job these include the reads of its estimate pass, so a release queued directly behind a
   DMRS job leaves the occasion in place until the estimates have been formed from it. A read
   issued before a write to the same bank is performed first. The reads in flight return the
   old occasion, and the new occasion's writes follow them.

Estimator writes and estimate port reads
   Estimator writes go first, and a held read keeps its order. A read returns the word as the
   bank holds it in the read's SRAM cycle. During the estimate pass of a DMRS job, a read of
   an address returns its old or its new value, and which one is free. All estimate writes of a
   DMRS job are performed before the job's last result word (PHASOR part 3) appears on the result
   port. A request accepted once that word is valid returns the new estimate.

An APB write and the jobs in flight
   A write goes to the shadow and has no effect on a job in flight. It takes effect only when
   the next apply job, in job order, takes its copy. A write that completes before you present
   the apply job on the job port is always included. A write that completes while the apply job
   is already queued may fall into this copy or the next. It falls into this copy whenever the
   apply job still waits behind earlier jobs when the write completes. The APPLIED word tells you
   which values were taken, and section "Applying a configuration" gives the rule that keeps
   the outcome certain.

A STATUS read and the core state
   STATUS is a snapshot that changes only at a handshake, and its holding register is stable
   while it is read. A read cannot return a torn value.

A core reset in mid-traffic
   Ports and state behave as given in section "Resets". An apply job in flight is lost with the
   other jobs, and the copy that the core requests by itself after the reset takes its place.

An APB reset in mid-traffic
   The shadow returns to its reset values and the core keeps its copy. An apply job whose
   handshake is under way when the APB reset starts completes after the reset ends and takes the
   shadow as it is then (its reset values, unless a write has completed since). If the core had already taken the holding copy before the reset, the
   apply completes with that copy instead. In both cases the APPLIED word reports the values in
   use.

A full result FIFO
   The room rule of section "Backpressure" holds the next job until all words it can return
   have room. No word is lost, and no job stops halfway.


Throughput figure
=================

The full-load testbench run sends, per occasion, eight NR candidates on both antennas, then a
DMRS pass, then the release, while it ingests the next occasion at one RE per cycle and keeps
``result_ready`` at 1. It prints

   ``FIGURE occasion_cycles N``

where N is the number of ``clk`` cycles between the last result words of two consecutive
occasions, the largest value over all occasions after the first. N must be at most 6,400.


LTE candidate time
==================

The LTE testbench run times two runs of six LTE candidates. It queues each run back to back on
both FULL slots once every earlier job has completed, keeps ``result_ready`` at 1, and counts the
``clk`` cycles from the acceptance of the run's first job to the acceptance of its last SSS_DONE
word. In the first run every candidate runs both stages; in the second, three run both stages and
three stop after stage 1. With P = max(16, ``LANES``), the cycles of one pass, the count must be
at most 5P + 16 cycles for each candidate that runs both stages and 3P + 17 for each that stops
after stage 1 (*Belay-SSD specification*, section "LTE SSS candidate"), plus 48 cycles for the
start of the first candidate and the result words of the last: 96 and 65 at 16 lanes, 136 and 89
at 24. One extra pass in either stage adds P cycles to each candidate of the first run, 6P in all.
The committed ``lte`` case holds the limits at 16 lanes, the block's setting.


SRAM clock gating
=================

The clock of each of the nine SRAMs is gated with that SRAM's registered chip enable, with
``scan_en`` as the gate's test enable (from release 1.1). You see no change at the ports: the port
list, the registers, the latencies, the ordering rules and the throughput are those of release 1.0.

Inside the block the read data of an SRAM holds through cycles without an access. The block reads
an SRAM's read data only in the cycle after a read of that SRAM, so the responses on the estimate
port and the result words do not depend on the held value. *Belay-SSD specification*, section
"SRAM clocks", gives the registers that take the read data.
