Kestrel-PNI interface
=====================

This manual gives what is seen at the ports and registers of ``pni_top``.
It is complete enough to build a checking model from, and every timing
figure is counted in rising edges of the named clock. Numbers in
hexadecimal carry a ``0x`` prefix.

The block takes a stream of beats on ``s_axis_iq``, each holding eight
complex samples, and returns every beat on ``m_axis_iq`` a fixed number of
core cycles later. Each sample is rotated by a phase made of two parts:
synthesized phase noise, which is a sum of up to 512 sinusoidal tones
held in tone tables, and a frequency shift from an NCO. After rotation each
sample passes a 2x2 gain and phase imbalance matrix, a DC offset and
saturation to 16 bits.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aclk``
     - in
     - 
     - register interface clock, 500 MHz, asynchronous to ``clk``
   * - ``aresetn``
     - in
     - async
     - register interface reset, active low
   * - ``s_axis_iq_tdata[255:0]``
     - in
     - ``clk``
     - input beat; lane k holds I in bits 32k+15:32k and Q in 32k+31:32k+16
   * - ``s_axis_iq_tvalid``
     - in
     - ``clk``
     - input beat valid; there is no ready
   * - ``m_axis_iq_tdata[255:0]``
     - out
     - ``clk``
     - output beat, same lane layout; all zero while ``m_axis_iq_tvalid`` is low
   * - ``m_axis_iq_tvalid``
     - out
     - ``clk``
     - output beat valid
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - ``aclk``
     - AXI4-Lite slave, listed below
   * - ``tck``
     - in
     - 
     - TAP clock, up to 50 MHz, asynchronous to both other clocks
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``tdo``, ``tdo_oe``
     - out
     - ``tck``
     - TAP data out and its output enable, changed on the falling edge
   * - ``test_mode``
     - in
     - static
     - 0 in functional use; 1 in the scan modes
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; 0 in functional use
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - ``clk``
     - scan chains; ``scan_out`` is 0 in the RTL and is driven by the chains in the netlist

AXI4-Lite ports:

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - note
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
     - in, out, in
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
     - in, out, in
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - read data

Resets
------

Each reset is asserted asynchronously and released synchronously inside
the block. A reset of one domain also clears the crossings that join that
domain to the others, on both sides.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - reset
     - minimum low
     - what it clears
   * - ``rst_n``
     - 32 ns
     - The whole core: stream pipeline, engines, phase path, NCO, frame
       counter, every core register (shadow and active), the MBIST
       sequencers and their status. Tone tables keep their contents.
   * - ``aresetn``
     - 32 ns
     - The AXI4-Lite interface and its crossing into the core. Core
       registers, tables and the stream are not affected. The response of
       an access in progress is discarded.
   * - ``trst_n``
     - 32 ns
     - The TAP controller, instruction register, ``tdo_oe`` and the TAP
       side of the MBIST start crossing. It clears without ``tck``
       running. A running MBIST is not stopped.

The minimum lengths cover every synchronizer and the core reset pipeline,
so all three may be asserted together, in any order, and released in any
order. A shorter pulse is not supported. ``trst_n`` reaches the TAP's flops
without a synchronizer, so it must be released while ``tck`` is stopped or
``tms`` is high; the controller then stays in Test-Logic-Reset.

While ``rst_n`` is low, or until the core has left reset, every beat on
``s_axis_iq`` is dropped. ``m_axis_iq_tvalid`` is low and
``m_axis_iq_tdata`` zero from the first rising ``clk`` edge after ``rst_n``
falls. While ``rst_n`` is low the TAP refuses MBIST_START (the request is
dropped, nothing is queued).

Let E be the first rising edge of ``clk`` at which ``rst_n`` is sampled
high. The first beat taken is the one sampled at edge E+5. A beat sampled at
E+4 or earlier is dropped. After a core reset, MBIST_START is taken only
from the fifth rising edge of ``tck`` after ``clk`` edge E + 12.

The readies (``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``)
fall within four ``aclk`` edges after ``rst_n`` falls. An access in progress
then, including one taken in those edges, ends with SLVERR (RDATA 0), unless
its answer reached the interface before the readies fell, in which case it
ends with that answer. A read held behind a write starts at most four
``aclk`` edges after the write response has been taken. If the readies have
fallen for a core reset by then, the read waits and is carried out once the
core has left reset. The register interface accepts accesses again
within 12 ``aclk`` cycles of E.

A core reset while the engines run may leave the phase of a tone whose slot
falls within 12 ``clk`` edges of ``rst_n`` falling advanced by F or not.

From the first rising edge of ``aclk`` after ``aresetn`` falls, and for as
long as it is low, every AXI4-Lite ready and valid output is low. Let A be
the first rising edge of ``aclk`` at which ``aresetn`` is sampled high.
Accesses are accepted from edge A+3 on, if the core is out of reset. An
access taken at least 12 ``clk`` edges before ``aresetn`` falls is carried
out; a later one may be carried out or dropped. After an ``aresetn``, a new
access waits in the core until one taken before the reset has been carried
out, and its arrival window starts then.

Stream
------

Beats are numbered from the first beat slot after reset: beat b is the one
sampled at ``clk`` edge E+5+b, whether ``s_axis_iq_tvalid`` is high or not.
Frame m holds beats 64m to 64m+63, and j = b mod 64 is the position in the
frame. Sample k of beat b is sample s = 8j + k of its frame.

A beat sampled at edge t leaves on ``m_axis_iq`` after edge t+11, so the
receiver samples it at edge t+12. The latency is therefore 12 cycles for
every beat and lane. ``m_axis_iq_tvalid`` repeats ``s_axis_iq_tvalid`` with
the same latency, and ``m_axis_iq_tdata`` is zero whenever the valid it
comes with is low.

Sample arithmetic
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. A value written mod 2^32 is taken as an
unsigned 32-bit phase, in which 2^32 is one full turn.

Sine function
~~~~~~~~~~~~~

The table T holds T[i] = round(32767 sin(pi i / 128)) for i = 0 to 64,
rounding half away from zero. D[i] = T[i+1] − T[i] for i < 64, and
D[64] = 0. For a 16-bit phase p:

* q = p[15:14], r = p[13:0];
* u = r when q[0] is 0, else u = 16384 − r (a value from 0 to 16384);
* i = u >> 8 (0 to 64) and f = u mod 256;
* mag = T[i] + ((D[i] × f) >> 8);
* S(p) = mag when q[1] is 0, else −mag.

S(p) lies between −32767 and 32767. The cosine is C(p) = S((p + 0x4000)
mod 2^16).

Tones
~~~~~

There are 8 partitions, each with ``ENGINES`` engines (1 in this design)
of 64 tones, 512 tones in all. A tone has a 32-bit phase φ, a 32-bit frequency word F, a
16-bit unsigned mantissa a, a 4-bit shift h and an enable bit e. In engine
frame n its term is

  term = e ? ((S(φ[31:16]) × a) >>> h) : 0,

a 32-bit signed value. The partial phase of partition p is P_p(n), the sum
mod 2^32 of the terms of all its tones, and the frame value is
Φ(n) = (P_0(n) + ... + P_7(n)) mod 2^32.

The engines run in a frame when RUN is active for it (see Frame-synchronous
update). In a running frame each tone's φ advances by F after its term is
taken: φ(n+1) = (φ(n) + F) mod 2^32. In a stopped frame Φ(n) = 0 and no φ
changes. After reset every Φ is 0 until the engines run.

Engine frame n is the frame in which tone t is read at ``clk`` edge
E+7+64n+t. This is the slot of tone t in frame n.

Lane phase
~~~~~~~~~~

For sample k of beat b in frame m (b = 64m + j, s = 8j + k):

* Δ = (Φ(m−2) − Φ(m−3)) mod 2^32, taken as signed;
* θ = (Φ(m−3) + ((Δ × s) >>> 9)) mod 2^32, with the product exact;
* ψ = (θ + N(b) + k × F_nco(b)) mod 2^32;
* the lane phase is p = ψ[31:16].

Φ of a frame before frame 0 is 0. N is the NCO phase: N(0) = 0 and
N(b+1) = (N(b) + 8 F_nco(b)) mod 2^32, where F_nco(b) is the NCO frequency
word active for beat b. N advances in every beat slot, valid or not.

Rotation, imbalance and offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With c = C(p) and s = S(p), and I, Q the input sample:

* I1 = (I c − Q s + 2^14) >>> 15 and Q1 = (I s + Q c + 2^14) >>> 15, each
  a 17-bit signed value;
* Io = ((M11 I1 + M12 Q1 + 2^13) >>> 14) + DCI;
* Qo = ((M21 I1 + M22 Q1 + 2^13) >>> 14) + DCQ;
* each of Io and Qo is saturated to −32768 to 32767.

M11, M12, M21 and M22 are signed 16-bit coefficients with 14 fractional
bits (0x4000 is 1.0). DCI and DCQ are signed 16-bit offsets. The values in
force for beat b are those active for its frame.

Frame-synchronous update
------------------------

CONTROL, NCO_FREQ and the lane registers are double-buffered. A write goes
to the shadow copy. The shadow copies become active together at the start
of a frame chosen by software through APPLY:

* a write of value m_a to APPLY arms the update for frame m_a (bits 15:0)
  and sets APPLY.pending;
* at frame m_a, F_nco and the lane registers in force for beats 64m_a and
  later are the shadow values, and engine frame m_a runs if the shadow RUN
  is 1, and stops if it is 0;
* APPLY.pending then clears.

Frame numbers are 16 bits and wrap. The update must reach the core before
frame m_a begins. A target at least three frames beyond the FRAME value
just read always does. A target that has already passed waits for the
frame counter to wrap (65,536 frames, 4.19 ms). A new APPLY write while one
is pending replaces the target. A shadow register written while an update
is pending may be taken by it or not.

Register map
------------

Addresses are byte addresses on ``s_axil_awaddr`` and ``s_axil_araddr``.
Every register is 32 bits wide. An access with address bits 1:0 not zero,
or to an address not listed, returns DECERR and has no effect. A write
with ``s_axil_wstrb`` other than 0xF returns SLVERR and has no effect.
A write that breaks more than one of these rules returns DECERR if address
bits 1:0 are not zero; otherwise SLVERR if ``s_axil_wstrb`` is not 0xF;
otherwise DECERR for an address not listed. Unused bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x504E4901
     - identification
   * - 0x0004
     - CONFIG
     - RO
     - 0x00000801
     - [1:0] engines per partition, [11:8] partitions
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - [0] RUN (shadow)
   * - 0x000C
     - NCO_FREQ
     - RW
     - 0
     - NCO frequency word (shadow)
   * - 0x0010
     - APPLY
     - RW
     - 0
     - [15:0] target frame, [31] pending (read only)
   * - 0x0014
     - FRAME
     - RO
     - 0
     - [15:0] frame counter
   * - 0x0018
     - STATUS
     - RO
     - 0
     - [0] RUN active
   * - 0x4000 to 0x4FFF
     - broadcast window
     - WO/RO
     - 
     - writes go to every partition; reads come from partition 0
   * - 0x8000 + 0x1000 p
     - partition p window
     - RW
     - 
     - p = 0 to 7; layout below

FRAME gives the frame of the beat being sampled at the input ports when the
read is served in the core. FRAME, STATUS and APPLY.pending are each exact
only to within the few cycles that a read takes to cross.

Partition window
~~~~~~~~~~~~~~~~

Offsets within a window, in bytes:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - offset
     - name
     - fields
   * - 0x400 e + 16 t + 0x0
     - PHASE
     - φ of tone t of engine e
   * - 0x400 e + 16 t + 0x4
     - FREQ
     - F of tone t of engine e
   * - 0x400 e + 16 t + 0x8
     - AMP
     - [15:0] mantissa a, [19:16] shift h, [20] enable e
   * - 0x400 e + 16 t + 0xC
     - PHASE_STAGED
     - a φ held for the next FREQ write to the same tone
   * - 0xC00
     - M11
     - [15:0] lane coefficient (shadow), reset 0x4000
   * - 0xC04
     - M12
     - [15:0] reset 0
   * - 0xC08
     - M21
     - [15:0] reset 0
   * - 0xC0C
     - M22
     - [15:0] reset 0x4000
   * - 0xC10
     - DCI
     - [15:0] reset 0
   * - 0xC14
     - DCQ
     - [15:0] reset 0

e runs from 0 to ``ENGINES`` − 1 and t from 0 to 63. An engine number of
``ENGINES`` or more, or a lane offset not listed, returns DECERR. The lane
registers of partition p act on lane p. Lane registers read back their
shadow value. Through the broadcast window the lane registers of all eight
partitions are written at once, which is their normal use, since every
lane takes the same values. Tone table contents are not reset.

Table access
~~~~~~~~~~~~

When the engines are stopped, a table access is carried out on the memory
within eight cycles of its arrival, clear of the first four and last four
cycles of a frame. An access not carried out by the end of a stopped frame
waits for the slot of its tone if the next frame runs. While the engines
run, each access waits in its engine for the slot of its tone and is
carried out there:

* AMP write: the new word is written and is already in force for the term
  of that slot.
* PHASE write: the term of that slot uses the old φ; the next frame uses the
  written φ, which then advances as usual.
* FREQ write: the next frame uses the old φ advanced by the old F; the new F
  is used from then on.
* PHASE_STAGED write: the value is held in the engine's staging register
  and the write completes at once. The next FREQ write to the same tone
  writes both words in one slot, so the next frame uses the staged φ and
  the new F after it. A second PHASE_STAGED write replaces the first. A
  FREQ write to another tone leaves the staging register alone, and so does
  a PHASE write. A read of PHASE_STAGED returns the held value if it is
  held for that tone, else 0; after the merge the register is empty.
* Read: returns the word in force at the slot (φ before the slot's advance).

An access reaches its engine between 5 and 12 ``clk`` edges after the
``aclk`` edge at which the interface takes it. If the slot of its tone
falls in that window, the access may be carried out in that frame or in
the next; otherwise the first slot after arrival is used. A broadcast
write reaches every partition on the same ``clk`` edge, so all partitions
carry it out in the same frame.

Only one access is in progress at a time. If a read and a write are both
waiting in the same ``aclk`` cycle, all three handshakes can complete in that
cycle, but the write is carried out first and the read is held until the
write response has been taken. A read of the same address therefore returns
the written value. A read held behind a write counts as taken, for its
arrival window, at most four ``aclk`` edges after the write response is
taken.

While MBIST runs in a partition, table accesses to it wait until the test
has ended. March C- leaves every table word zero.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

AW and W may arrive in either order or together. Each ready stays high
until its handshake, a handshake on another channel that starts an access,
or a core reset. The write starts when both AW and W are done. A read may
be taken while a write waits for its AW or its W, and it is carried out
first. BVALID and RVALID are held until their ready. No new access is
accepted until the response of the last one has been taken.

A W handshake taken before an AW is kept until the AW arrives, unless
``aresetn`` clears it. RDATA is 0 with every error response.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - response
     - when
   * - OKAY (0)
     - the access was carried out
   * - OKAY (0)
     - a write to a read-only register or field, which has no effect
   * - SLVERR (2)
     - ``s_axil_wstrb`` was not 0xF, or the core was reset during the access
   * - DECERR (3)
     - the address is not in the map

TAP
---

The TAP follows IEEE 1149.1 (controller, instruction and data register
timing). ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``;
``tdo`` and ``tdo_oe`` change on the falling edge. ``tdo_oe`` is high only
in Shift-IR and Shift-DR. ``trst_n`` low, or five rising ``tck`` edges with
``tms`` high, put the controller in Test-Logic-Reset, where IDCODE is
selected. Boundary scan is not implemented.

The instruction register is 4 bits, and Capture-IR loads 0b0001.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - instruction
     - code
     - data register
     - action
   * - IDCODE
     - 0b0001
     - 32 bits
     - Capture-DR loads 0x15049001
   * - MBIST_START
     - 0b1000
     - bypass
     - at Update-IR, starts March C- on all 16 macros at once
   * - MBIST_STATUS
     - 0b1001
     - 32 bits
     - Capture-DR loads the done and fail bit of every macro
   * - BYPASS
     - 0b1111
     - 1 bit
     - Capture-DR loads 0; every other code also selects bypass

MBIST_START is refused while the core is in reset. A start while a test is
running is ignored. The request is raised at the ``tck`` edge that leaves
Update-IR, each partition starts its test between 5 and 7 ``clk`` edges
later, and the test ends 643 ``clk`` cycles after it starts.

In the MBIST_STATUS register, bit 2i is done and bit 2i+1 is fail of macro
i, and bit 0 is shifted out first. Macro i = 2 ``ENGINES`` p + 2e + k
(2p + k in this design) is in partition p, engine e, with k = 0 for the
two-port (phase and frequency) and k = 1 for the single-port (amplitude)
memory. done is 1 once a test has ended since the last core reset, and fail
is 1 if that test found a wrong word. A capture that shows done also shows
that test's fail bit, at any ``tck`` phase. Both read 0 after a core reset,
from an accepted MBIST_START until the test ends, and while a test runs.
The status reaches the TAP three ``clk`` cycles after the test ends. It
passes two synchronizer stages, and done must then be steady for one
``tck`` cycle before fail is taken. The Capture-DR edge must be at least
the fourth rising edge of ``tck`` after the status reaches the TAP, which is
653 ``clk`` cycles plus 1 ns after the ``tck`` edge that leaves Update-IR of
MBIST_START (714 ns at a 50 MHz ``tck`` that runs throughout). With ``tck``
stopped, at least one rising edge in Run-Test/Idle must come after that
time, before Select-DR-Scan.

MBIST may be started while the engines run. While it runs the engines take
no term (Φ of a frame that overlaps the test is undefined) and table
accesses wait. Afterwards the engines go on with the zeroed tables.
