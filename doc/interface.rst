=============================
cpt interface specification
=============================

The coherent phase tracker ``cpt`` takes the correlator bank's dump of 32 reflected channels of 48 complex lags once per
1 ms epoch, rotates and measures every lag, picks each channel's peak lag, closes a second-order carrier loop for each
channel, and returns the next carrier to the correlator bank. Phase records, accumulated lag power and rotated waveforms
leave on the downlink. Configuration and the loop state are reached over AHB-Lite on the fabric clock.

This document defines what is seen at the ports and in the registers. The arithmetic in section `Arithmetic`_ is
bit-exact: a reference model that follows it must give the same outputs as the RTL for every input.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 130.944 MHz, or up to 147.312 MHz from release 3.0, the speed grade. Every port except the AHB
       ports, the resets, ``clk_fabric`` and scan chain 15 (``scan_in[15]``, ``scan_out[15]``) is sampled and driven on
       its rising edge.
   * - ``rst_core_n``
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk_core``.
   * - ``clk_fabric``
     - Fabric clock, 50 MHz, asynchronous to ``clk_core``. The AHB ports are sampled and driven on its rising edge.
   * - ``rst_fabric_n``
     - Fabric reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk_fabric``.

A core reset alone clears the whole core domain: configuration registers, loop state, aiding table, record ring, power
accumulation, downlink formatter and the core half of the AHB bridge, except the part that answers the fabric half. The
contents of the SRAM macros are not cleared; no output depends on a word that was not written since the reset.

The fabric side keeps running during a core reset. It sees the core reset through a two-stage synchronizer, so it can
see a short core reset late or not at all. It decides whether to pass a transfer to the core at the edge that samples
the transfer's address phase, or, for a transfer that follows another to the tracker within two edges, at the latest
at the second rising edge of ``clk_fabric`` after the edge that ends the previous one. An AHB transfer that meets a
core reset has one of these outcomes:

- A transfer decided while the fabric side sees the core in reset is answered ERROR and is not passed to the core.
  This is certain for a transfer whose address phase is sampled, with the previous transfer to the tracker ended at
  least two edges before, from the third rising edge of ``clk_fabric`` after the assertion of ``rst_core_n`` up to
  the first rising edge of ``clk_fabric`` after the third rising edge of ``clk_core`` after its release.
- Every other transfer is passed to the core half of the bridge at the rising edge of ``clk_fabric`` after its
  decision, and the core half alone answers it. The core half makes no access from the assertion of ``rst_core_n``
  until the fifth rising edge of ``clk_core`` after its release. A transfer that reaches it in that time is answered
  ERROR and is not carried out, also while ``rst_core_n`` is held low, and one that reaches it later is carried out
  and answered as usual. Counting the rising edges of ``clk_core`` after the edge that passes the transfer on as c1,
  c2 and so on, the transfer is refused if ``rst_core_n`` was asserted before c1 and the third rising edge of
  ``clk_core`` after its release is c2 or later, and it is carried out if that third edge after the last release came
  before c1 and ``rst_core_n`` stays high until after c5. Between those, either outcome can occur.
- A transfer that the core carried out before the reset was asserted keeps its own response, and the reset then
  clears its effect like the rest of the core domain. A read whose access falls in the ``clk_core`` cycle in which
  ``rst_core_n`` is asserted returns undefined data.

A transfer answered ERROR has changed nothing. This holds for every register, ``LS_CAPTURE`` and ``LS_COMMIT``
included. The core carries out a transfer no earlier than the fourth rising edge of ``clk_core`` after the edge that
passes it on. A transfer whose address phase is sampled at the third rising edge of ``clk_fabric`` after the third
rising edge of ``clk_core`` after the release, or later, is served normally. After a core reset, software polls
``ID`` until it reads back OKAY.

``clk_core`` must run for at least 16 cycles after the assertion of ``rst_core_n``, because the core half answers the
transfers that were passed on before the fabric side saw the reset; with ``clk_core`` stopped earlier, such a transfer
waits in wait states until the clock runs again. Every later transfer is answered ERROR by the fabric side while the
reset lasts, with or without ``clk_core``. Each reset pin must be held low for at least 1 ns, and a shorter pulse may
reset its domain only in part. At power-up and after scan shift both resets are asserted, and ``clk_core`` runs for
at least three rising edges while ``rst_fabric_n`` is low.

A fabric reset alone clears the AHB slave and the fabric half of the bridge. Tracking, the downlink and a pending
loop-state commit continue. An AHB transfer that was in progress when the fabric reset was asserted is abandoned by the
master; its access either takes effect whole in the core domain or not at all. The first transfer after the fabric
reset is held with wait states until the core half has finished any access that it was still doing.

Each reset reaches its domain through the two-stage synchronizer, so a domain leaves reset at the second rising edge of
its clock after the reset pin is released, and the reset ends there. The first cycle after the reset is the one that
follows that edge. After a fabric reset, the AHB master must not start a transfer to the tracker before it:
``hreadyout`` stays high until then, and a transfer whose address phase is sampled at the third rising edge of
``clk_fabric`` after the release, or later, is served normally.

No valid/ready port accepts or offers a transfer while its domain is in reset or before its synchronized reset has been
released: ``corr_ready``, ``dir_ready``, ``car_valid`` and ``dl_valid`` are low from the assertion of ``rst_core_n``
until at least the second rising edge of ``clk_core`` after its release. A transfer is accepted in the first cycle in
which both valid and ready are high after that.

Modes
=====

In mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both are 1 and both clocks run at 25 MHz;
the flip-flops form 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk_core`` and chain 15 on
``clk_fabric``. With ``scan_mode`` at 1 the reset synchronizers pass the reset pins straight through. In ``func``,
``scan_out`` is undefined.

Ports
=====

Every output is driven directly by a register. Every input is captured in a register next to its pin.

.. list-table:: Correlator dump (west, ``clk_core``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``corr_valid``
     - in
     - 1
     - Beat valid
   * - ``corr_ready``
     - out
     - 1
     - Beat accepted at a rising edge where both are high
   * - ``corr_data``
     - in
     - 128
     - Four lags of one channel. Slot s (0 to 3) is in bits 32s+31 to 32s, with I in the upper 16 bits and Q in the
       lower 16 bits, both two's complement
   * - ``corr_first``
     - in
     - 1
     - High on the first beat of a dump (channel 0, lags 0 to 3)

.. list-table:: Carrier return (west, ``clk_core``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``car_valid``
     - out
     - 1
     - Carrier valid
   * - ``car_ready``
     - in
     - 1
     - Carrier taken at a rising edge where both are high
   * - ``car_data``
     - out
     - 64
     - Frequency in bits 63 to 32, phase in bits 31 to 0
   * - ``car_channel``
     - out
     - 5
     - Channel of the carrier

.. list-table:: Direct tracker aiding (south, ``clk_core``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dir_valid``
     - in
     - 1
     - Aiding valid
   * - ``dir_ready``
     - out
     - 1
     - Low from the assertion of ``rst_core_n``; high from the third rising edge of ``clk_core`` after its release
   * - ``dir_data``
     - in
     - 64
     - Direct carrier frequency in bits 63 to 32, phase in bits 31 to 0
   * - ``dir_channel``
     - in
     - 5
     - Reflected channel that the aiding is for

.. list-table:: Downlink (east, ``clk_core``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dl_valid``
     - out
     - 1
     - Beat valid
   * - ``dl_ready``
     - in
     - 1
     - Beat taken at a rising edge where both are high
   * - ``dl_data``
     - out
     - 64
     - Frame beat
   * - ``dl_first``
     - out
     - 1
     - High on a header beat
   * - ``dl_last``
     - out
     - 1
     - High on a trailer beat

.. list-table:: AHB-Lite slave (east, ``clk_fabric``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - AHB-Lite slave inputs. ``hburst``, ``hprot`` and ``hmastlock`` are ignored; a burst is served as single transfers
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs. ``hreadyout`` is high during and after the fabric reset

.. list-table:: Scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - Test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs

Dump and carrier
================

A dump is 384 beats: channel c (0 to 31), beat k (0 to 11), lags 4k to 4k+3 in slots 0 to 3. ``corr_first`` marks beat
0 of channel 0 and restarts the beat count. The correlator bank sends whole dumps in order; beats may have gaps.
``corr_ready`` is low while ``CTRL.ENABLE`` is 0. With ``car_ready`` high, ``corr_ready`` stays high and a dump with no
gaps is accepted in 384 consecutive cycles.

The correlator bank restarts its carrier numerically controlled oscillator at phase zero at each epoch boundary and
runs it at the frequency ``car_data[63:32]`` that the tracker returned for the channel. It ignores
``car_data[31:0]``, which is given for the record. The carrier phase is removed only inside the tracker: each lane
counter-rotates the lags of channel c by the aided phase

  theta(c) = (residual_phase(c) + used_phase_high(c)) mod 2^16

where ``residual_phase`` is the loop-state field and ``used_phase_high`` is bits 31 to 16 of the direct phase used at
the channel's last update (0 after reset).

For every dump the tracker returns exactly one carrier for each channel, in channel order. The carrier latency is the
number of ``clk_core`` edges from the edge that accepts the channel's last beat to the edge that transfers its carrier;
with ``car_ready`` high it is at most 25. The tracker holds at most four channels between the acceptance of their
first beat and the transfer of their carrier. A first beat is not accepted while four are held, so a carrier that
waits on ``car_ready`` stalls the next dump's input rather than being lost. The correlator bank must take carriers
during its own dump.

Aiding
======

An aiding transfer for channel c writes the channel's entry in the aiding table and sets its fresh bit. At the
channel's update, the entry is read and its fresh bit cleared in the same cycle:

- if fresh, the used direct carrier is the entry;
- if not fresh, the used direct carrier is the entry propagated by one epoch: frequency unchanged, phase plus
  frequency x 16368, modulo 2^32, and the record's ``AIDED`` bit is 0;
- the used direct carrier is written back to the entry, so propagation continues from it.

An aiding transfer in the same cycle as the update's read of that channel is used by that update and leaves the fresh
bit clear. Aiding that arrives after one update of a channel and before or in the cycle of its next update is used at
that next update. A later transfer for the same channel before the update overwrites an earlier one. The update of a
channel happens between its last beat's acceptance and its carrier's appearance on ``car_valid``, so the direct tracker
can aim at the window between two carriers of a channel. An aiding transfer accepted up to the 13th rising edge of
``clk_core`` after the edge that accepts the channel's last beat is used by that update; one accepted later is used by
the channel's next update.

Arithmetic
==========

Notation: ``>>>`` is an arithmetic right shift (rounds toward minus infinity); ``sat_n(x)`` clamps x to the n-bit two's
complement range; ``wrap_n(x)`` takes x modulo 2^n as an n-bit two's complement value; phases are unsigned 16-bit
fractions of a cycle unless marked signed.

Sine and cosine
---------------

A quarter-wave table of 256 entries, T[j] = round(8191 x sin(2 pi (j + 0.5) / 1024)), j = 0 to 255 (T[0] = 25,
T[255] = 8191), gives 14-bit signed sine and cosine of the angle index a = theta[15:6]. With q = a[9:8] and j = a[7:0]:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[j]
     - T[255-j]
   * - 1
     - T[255-j]
     - -T[j]
   * - 2
     - -T[j]
     - -T[255-j]
   * - 3
     - -T[255-j]
     - T[j]

Rotation
--------

Each lag (I, Q) is counter-rotated by theta, with s = sin, c = cos from the table:

  I' = (I x c + Q x s + 4096) >>> 13

  Q' = (Q x c - I x s + 4096) >>> 13

The sum of the two products is rounded half up once. I' and Q' are 17-bit signed and never overflow. A full-scale lag
can exceed 16 bits after rotation: I = Q = 30000 at 45 degrees is 42,426 in exact arithmetic and 42,422 with this
table. The CORDIC and the power take all 17 bits. The waveform memory stores sat_16(I') and
sat_16(Q').

CORDIC phase
------------

A vectoring CORDIC with 20-bit signed x and y and a 16-bit phase z:

- start: if I' < 0, x = -I', y = -Q', z = 32768; else x = I', y = Q', z = 0;
- for i = 0 to 15: if y >= 0, then x = x + (y >>> i), y = y - (x_old >>> i), z = z + A[i]; else x = x - (y >>> i),
  y = y + (x_old >>> i), z = z - A[i], with all right-hand sides taken from the values before the iteration and z
  modulo 2^16;
- the lag phase is z after iteration 15.

A[i] = round(atan(2^-i) / (2 pi) x 65536) = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Lag power
---------

With a = abs(I') and b = abs(Q'), the power is max(a, b) + ((3 x min(a, b)) >>> 3), 17 bits unsigned.

Power accumulation
------------------

Each lag's power is added into a 32-bit unsigned word of the power memory, saturating at 2^32 - 1. The first dump of an
accumulation period writes the power in place of the sum. ``POWER_EPOCHS`` (N) is sampled at each dump's first beat.
With N > 0, an accumulation period is N consecutive dumps; when its last dump's last power has been written a power
frame becomes pending, and the next dump starts a new period. A period ends with the first of its dumps whose place in
the period (1 for its first dump) is at least the N that this dump sampled. With N = 0 every dump starts a new period
and ends it, so the next dump starts a new period too, and no power frame is sent. A power frame that is already
pending is still sent.

Peak
----

The peak of channel c is the lag with the largest power in the current dump; on equal power the lowest lag wins.

Unwrap and slip detection
-------------------------

Let P[l] be the phase of lag l, p the peak lag and w0 = min(max(p - 3, 0), 40). The window is the lags w0 to w0 + 7.
The running phase U is a 30-bit value whose upper 14 bits count cycles and whose lower 16 bits are the fraction. With C
the channel's cycle count from the loop state and T_slip the sampled ``SLIP_THRESHOLD``:

- U = {C, P[w0]};
- for k = 1 to 7, l = w0 + k:

  - m = wrap_16(P[l] - U[15:0]);
  - the prediction d is valid when the channel's history bit is set and the unwrap memory word of lag l holds tag l;
    d is then that word's step;
  - if valid, slip_k = abs(wrap_16(m - d)) > T_slip, else slip_k = 0;
  - step = d if slip_k, else m;
  - U = (U + sign-extended step) modulo 2^30;
  - the unwrap memory word of lag l becomes tag l, step;

- the unwrap memory word of lag w0 becomes tag 63 (no step);
- the new cycle count C' is U[29:16] after step k = p - w0 (U's start value when p = w0);
- the slip mask has bit k = slip_k (bit 0 is 0), and the slip flag is 1 when any bit is set.

The unwrap memory word of lag l of channel c is at address 8c + (l mod 8), with the tag in bits 21 to 16 and the step in
bits 15 to 0. Words hold no meaning after a reset; the channel's history bit (cleared by a core reset) decides whether
they count. The history bit is set after an update of the channel with its enable sampled at 1, and cleared when a first
beat of the channel samples its enable at 0. Nothing else changes it.

Carrier loop
------------

With e = the peak lag's phase taken as signed 16-bit, K_p and K_i the sampled gains (unsigned 16-bit), and the loop
state of the channel:

  p = (e x K_p) >>> 12

  i = (e x K_i) >>> 16

  integrator' = sat_24(integrator + i)

  frequency' = sat_24(integrator' + p)

  residual_phase' = (residual_phase + (frequency' >>> 2)) mod 2^16

  lock' = abs(e) <= LOCK_THRESHOLD (sampled), and the unwrap flagged no slip in the same update

  slip' = slip flag of the unwrap

A channel is locked only when its phase error is within the threshold and its cycle count was measured: when the unwrap
flags a slip, the update's cycle count is the unwrap's prediction, so the update clears lock. This rule holds from
release 2.2 (``ID`` 0x43505405) and in release 3.0 (0x43505406). Releases up to 2.1 set ``lock'`` from the phase error alone and flag a record that
carries a slip as locked when its error is within the threshold.

The residual phase wraps. Only the integrator and the frequency saturate. The frequency is in units of 2^-32 cycle per
16.368 MHz sample, and frequency' >>> 2 approximates its phase advance over one epoch of 16,368 samples in units of
2^-16 cycle. The returned carrier is

  car_data[63:32] = (used direct frequency + sign-extended frequency') mod 2^32

  car_data[31:0] = (used direct phase + residual_phase' x 2^16) mod 2^32

A channel whose enable was sampled at 0 leaves its loop state unchanged, writes no unwrap word, clears its history
bit and returns used direct frequency + its unchanged residual frequency, and used direct phase + its unchanged residual
phase x 2^16.

Loop state
==========

Each of the 32 channels has 80 bits of loop state, all zero after a core reset.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Word and bits for software
   * - residual phase
     - 16 unsigned
     - ``LS_WORD0[15:0]``
   * - residual frequency
     - 24 signed
     - ``LS_WORD0[31:16]`` (bits 15 to 0), ``LS_WORD1[7:0]`` (bits 23 to 16)
   * - integrator
     - 24 signed
     - ``LS_WORD1[31:8]``
   * - cycle count
     - 14 unsigned
     - ``LS_WORD2[13:0]``
   * - lock
     - 1
     - ``LS_WORD2[14]``
   * - slip
     - 1
     - ``LS_WORD2[15]``

A channel is in flight from the acceptance of its first beat until the cycle in which its update writes the loop state
(or, for a disabled channel, would write it). Software reads an entry by writing the channel number to ``LS_CAPTURE``,
which copies the entry into three capture registers (a copy made in the cycle of an update of that entry returns the
updated value), then reading ``LS_WORD0`` to ``LS_WORD2``. It writes an entry by writing ``LS_WORD0`` to ``LS_WORD2``
(staging registers) and then the channel number to ``LS_COMMIT``. The commit waits until the channel is not in flight
and then writes the whole entry in one cycle; ``STATUS.COMMIT_PENDING`` is 1 from the commit write until that cycle.
A commit and the first beat of the same channel in the same cycle: the commit is written first, and the channel's
update starts from the committed state. An update therefore never mixes the state before a commit with the state after
it, and a commit is never lost behind an update.

Registers
=========

Transfers are 32-bit (``hsize`` = 2) to word-aligned addresses. Any other ``hsize`` gets an ERROR response and changes
nothing. Addresses not listed read 0 and ignore writes, with an OKAY response. Bits that a register does not list read 0
and ignore writes. A write to an RO register changes nothing, and a read of a WO register returns 0, both with an OKAY
response. Every transfer takes wait states while it crosses into the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x435054nn
     - [31:8] 0x435054, the block; [7:0] the layout revision (0x01 for release 1.0, 0x02 for release 1.1, 0x03 for release 2.0, 0x04 for release 2.1, 0x05 for release 2.2, 0x06 for release 3.0, 0x07 for release 3.1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: dumps are accepted
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``COMMIT_PENDING``; [1] ``DUMP_ACTIVE``: a dump has started and its 384th beat is not yet accepted
   * - 0x00C
     - ``CHAN_ENABLE``
     - RW
     - 0
     - bit c enables tracking of channel c
   * - 0x010
     - ``LOOP_GAIN``
     - RW
     - 0
     - [15:0] ``KP``; [31:16] ``KI``
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0
     - [15:0] ``SLIP_THRESHOLD``; [31:16] ``LOCK_THRESHOLD``
   * - 0x018
     - ``POWER_EPOCHS``
     - RW
     - 0
     - [7:0] dumps in an accumulation period; 0 turns power frames off
   * - 0x01C
     - ``WAVE_REQUEST``
     - RW
     - 0
     - [0] write 1 to request a waveform frame of the next dump; reads 1 until that dump starts; a write of 0 changes
       nothing
   * - 0x020
     - ``EPOCH``
     - RO
     - 0
     - [15:0] epoch number that the next dump will get
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - [15:0] epochs whose records were dropped because the record ring was full, saturating
   * - 0x030
     - ``LS_CAPTURE``
     - WO
     -
     - [4:0] channel whose loop state is copied into the capture registers
   * - 0x034
     - ``LS_COMMIT``
     - WO
     -
     - [4:0] channel whose loop state is written from the staging registers. ERROR while a commit is pending
   * - 0x040, 0x044, 0x048
     - ``LS_WORD0`` to ``LS_WORD2``
     - RW
     - 0
     - write: staging registers (ERROR while a commit is pending); read: capture registers

Configuration that a channel's processing uses (``CHAN_ENABLE`` bit, ``KP``, ``KI``, ``SLIP_THRESHOLD``,
``LOCK_THRESHOLD``) is sampled at the acceptance of the channel's first beat and travels with it. The epoch number,
``POWER_EPOCHS`` and the waveform request are sampled at the acceptance of the dump's first beat. A register write
therefore never changes the processing of a channel already in the pipeline, including when the next dump follows the
last one with no gap. Each dump started since the reset increments ``EPOCH`` (modulo 2^16); the first dump is epoch 0.

Downlink frames
===============

A frame is a header beat (``dl_first`` high), its payload beats, and a trailer beat (``dl_last`` high). Frames are never
interleaved, and a started frame is sent to its end. A core reset ends a frame at once; the receiver finds the next
frame by ``dl_first``, and treats a header that arrives before the trailer of the frame in progress as the start of a
new frame.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
   * - header
     - [63:60] type (1 records, 2 power, 3 waveform); [31:16] epoch; [15:0] length, the number of beats after the header,
       trailer included; other bits 0
   * - trailer
     - [63:60] 0xF; [59:56] type; [48] truncated; [15:0] valid payload beats; other bits 0

.. list-table::
   :header-rows: 1

   * - Type
     - Length
     - Payload beat b
   * - 1 records
     - 33
     - record of channel b
   * - 2 power
     - 769
     - power words n = 2b in bits 31 to 0 and 2b + 1 in bits 63 to 32, where word n = 48c + l is the accumulated
       power of lag l of channel c
   * - 3 waveform
     - 769
     - rotated lags n = 2b in bits 31 to 0 and 2b + 1 in bits 63 to 32 (numbered as the power words), each as
       sat_16(I') in the upper and sat_16(Q') in the lower 16 bits

When more than one frame is pending, record frames go first, then power, then waveform. The power frame of a period
becomes pending before the record frame of its last dump. At most one power frame and
one waveform frame are pending: a newer one replaces an older one of its type that has not started. A power frame carries the epoch
of its period's last dump, a waveform frame the epoch of the requested dump.

A power or waveform frame is made from memories that the next dump takes back. From the acceptance of the next
dump's first beat, payload beats that have not yet been read from memory are sent as zeros, and the trailer's
truncated bit is 1. The valid payload beats are then the leading beats that carry data; the rest are zeros. An
untruncated frame has 768 valid beats. A complete power or waveform frame needs about 800 cycles free of dumps after
its epoch, with ``dl_ready`` high.

.. list-table:: Record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - peak phase P[p]
   * - 29:16
     - cycle count after the update
   * - 35:30
     - peak lag p
   * - 43:36
     - slip mask
   * - 44
     - lock after the update
   * - 45
     - ``AIDED``: the aiding used at the update was fresh
   * - 46
     - channel enable as sampled
   * - 47
     - 0
   * - 63:48
     - residual phase after the update

For a disabled channel the cycle count, lock and residual phase are the unchanged loop state's, and the slip mask is 0.
Bit 44 and ``LS_WORD2[14]`` carry the same lock, by the rule of "Carrier loop": from release 2.2 a record with a
nonzero slip mask has bit 44 at 0.

Record ring
-----------

The record memory holds 16 epochs of 32 records in a ring of 16 slots. A write pointer and a read pointer each advance
by one slot, and each slot keeps the epoch number of the records it holds. At the acceptance of a dump's first beat,
if all 16 slots hold epochs that have not been sent, the dump's records are dropped and ``DROPPED`` counts it;
otherwise the dump gets the slot at the write pointer, which then advances. A slot's record frame becomes pending when
its 32nd record has been written, and the read pointer advances when the frame's trailer has been sent. No unsent
record is ever overwritten. In a cycle in which a record write and a downlink read both want the record memory, the
write goes first and the read waits.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Loop-state entry
     - update write (W0) and software commit (W1)
     - never in the same cycle: the commit waits until the channel is not in flight
   * - Loop-state entry
     - capture read (R3), or another read, in the cycle of a write to the entry
     - the read returns the written value
   * - Aiding entry
     - aiding transfer and the update's read in one cycle
     - the transfer's value is used by the update, and the fresh bit ends clear
   * - Aiding entry
     - two aiding transfers for one channel between updates
     - the later one is used
   * - Power memory port A
     - lane read during a dump, power frame read
     - the lanes own it from the dump's first beat to the end of the dump's power writes; a frame read after that
       point is filler
   * - Waveform memories
     - lane write during a dump, waveform frame read
     - as for the power memory
   * - Record memory
     - record write and downlink read in one cycle
     - the write goes first
   * - Configuration
     - register write and a channel's first beat
     - a write that lands in the first beat's cycle or later is seen from the next channel on; the order of a write and
       a first beat that land within a few cycles of each other is free, since the write's landing cycle depends on the
       crossing
   * - Downlink
     - pending record, power and waveform frames
     - records, then power, then waveform; frames never interleave
