Mothwort-EQ specification
=========================

Mothwort-EQ is the 2x2 MIMO equalizer of one wavelength of a burst-mode coherent
receiver. Every core clock cycle it takes 32 half-symbol samples on each
polarization (X and Y), filters 16 symbol positions through a 2x2 butterfly of
complex FIR filters, and delivers 16 soft symbols per polarization. At 1.0 GHz
that is 16 GBd per polarization, or 128 Gb/s of raw DP-16QAM. Each packet
trains the filters from its own preamble, and decision-directed LMS then
tracks the slow phase drift of the self-homodyne link.

This document is the plan of the block: its levels, clocks, number formats,
pipeline, training schedule, reset behaviour, floorplan and budgets. The
behaviour at the ports and the register map, which you verify against, are in
the interface specification (doc/interface.rst). The reference model in
``model/`` follows this document bit for bit.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Planned cells
   * - Tile (hardened partition)
     - ``eq_tile``
     - 16, ``u_tile_0`` to ``u_tile_15``; ``u_tile_k`` serves symbol position k
     - M1 to M5, supply straps on M5
     - see the synthesis record in ``runs/``
   * - Top
     - ``mothwort_eq``
     - 1
     - M1 to M7, M8 and M9 for power only
     - about 60,000 placed (see Top cell count)

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Domain
   * - ``clk``
     - 1.0 GHz (100 MHz in ``shift``)
     - west edge
     - datapath, training, LMS, register bank
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - south edge
     - register port

Top cell count
~~~~~~~~~~~~~~

The plan first budgeted the top at about 23,000 placed cells, from trial
counts of the LMS engine, distributor and register port at 5 taps. The
synthesized top has 45,084 cells and the placed and routed top 60,237 (taps
and fill left out). Every unit's count follows from its RTL, and the placed
figure adds what the long buses, the port budgets and hold need:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - LMS engine (``u_lms``)
     - 18,569
   * - Correlator (``u_correlator``)
     - 13,965
   * - Inverter with its complex multiplier and reciprocal table (``u_inverter``)
     - 9,783
   * - Distributor (``u_distributor``)
     - 5,259
   * - Register bank and register port (``u_regbank``, ``u_regport``)
     - 1,850
   * - Reset synchronizers and glue
     - 51
   * - Sum of the units, each synthesized alone
     - 49,477
   * - Synthesized top, flat
     - 45,084
   * - Synthesized cells removed at placement (3,391 buffers removed, tie
       cells added)
     - -3,381
   * - Repeaters and resized clones of timing and slew repair, mostly on the
       windows, the coefficient broadcast and the scan links to the tiles
     - 12,677
   * - Port buffers
     - 1,313
   * - Hold cells (1,536 HB4 delay cells on the sample registers, 1,690
       buffers)
     - 3,226
   * - Clock tree, trunk and matching stages
     - 1,282
   * - Closing stages (port buffers, delay stages, hold and clock buffers)
     - 36
   * - Placed and routed top (run Q), release 1.0
     - 60,237
   * - Output drive ECO: pin buffers and repeaters (run W)
     - 703
   * - Placed and routed top (run W), release 1.1
     - 60,940
   * - Synthesized top, flat, release 1.1.1 (run Y; the LMS engine's
       step magnitude before the shift)
     - 45,437

The per-unit figures come from a hierarchical synthesis of the release RTL
with the flow's script, since the flat netlist gives its combinational cells
no unit. Flat synthesis shares logic across the units and gives 9% fewer
cells. The placed figures are counted by the names that each step gives its
cells, on the global routing database of a rebuild of release 1.0, whose
stages repeat run Q. The trial counts behind the first budget (run record
"Trial synthesis and the choice of TAPS") put the LMS engine at 13,645 cells
and the distributor near 2,450, where the final RTL gives 18,569 and 5,259,
and the budget held the repeaters on their own line. The repeaters follow
from the buses of the Long buses section, each bit about 510 um to its
farthest tile.

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz from the tester, ``scan_en`` and ``scan_mode`` are 1, and no
functional path is timed.

The size parameter ``TAPS`` is the number of taps of each filter, 3, 4 or 5.
It sets the coefficient set to ``56*TAPS`` bits and the tile window to
``24*TAPS`` bits. Throughput does not depend on it. The cursor tap is
``c = floor(TAPS/2)``.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. A complex value is a
pair (real, imaginary), and every complex bus carries the real part in its low
half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
     - Unit
   * - Sample component
     - 6
     - -32 to 31
     - 8 codes is one constellation unit on a unit channel
   * - Coefficient component
     - 7
     - -63 to 63
     - 32 codes is a gain of 1
   * - Soft output component
     - 8
     - -127 to 127
     - 16 codes is one constellation unit
   * - LMS accumulator component
     - 16
     - -32767 to 32767
     - 16384 codes is a gain of 1 (coefficient times 512)
   * - Jones matrix element component
     - 16
     - -4096 to 4096
     - 1024 codes is a gain of 1

On a unit channel the 16-QAM levels of the samples are -24, -8, 8 and 24, and
the preamble's QPSK symbols arrive as (plus or minus 8) plus j(plus or minus
8). A unit cursor of 32 turns a sample level of 8 into a sum of 256 and a
soft value of 16, so the slicer's levels are -48, -16, 16 and 48.

Two rounding rules are used:

- ``rhaz(v, n)`` divides by ``2^n`` and rounds half away from zero:
  ``sign(v) * floor((|v| + 2^(n-1)) / 2^n)``.
- ``clamp(v, lo, hi)`` saturates to the closed range.

Bus layouts
-----------

.. list-table::
   :header-rows: 1

   * - Bus
     - Field
     - Bits
   * - ``rx_data`` (768)
     - sample s (0 to 31) of polarization p (X = 0, Y = 1)
     - ``[p*384 + s*12 +: 12]``, I in the low 6 bits, Q in the high 6
   * - ``soft_data`` (512)
     - position k, component (X I, X Q, Y I, Y Q)
     - ``[k*32 +: 32]`` as ``{Y Q, Y I, X Q, X I}``, 8 bits each
   * - ``win_data`` (``24*TAPS``)
     - tap t (0 to ``TAPS-1``): X sample, then Y sample
     - ``[t*24 +: 12]`` for X and ``[t*24 + 12 +: 12]`` for Y
   * - ``coef_data`` (``56*TAPS``)
     - filter f (``h_xx`` = 0, ``h_xy`` = 1, ``h_yx`` = 2, ``h_yy`` = 3), tap t
     - ``[(f*TAPS + t)*14 +: 14]``, real in the low 7 bits
   * - ``err_sign`` (4)
     - error sign of X I, X Q, Y I, Y Q
     - bits 0 to 3, 1 for a negative error

Samples ``2k`` and ``2k+1`` of a beat belong to symbol position k, and sample
``2k`` is its on-time sample.

Datapath
--------

Beats and packets
~~~~~~~~~~~~~~~~~

A beat is one cycle of ``rx_data``. A beat is valid when ``rx_valid`` is 1. An
``rx_start`` is accepted when it comes with ``rx_valid`` while the core is out
of reset. The accepted start beat and the next three valid beats are the
packet's preamble. Every later valid beat, up to the next accepted start, is
a payload beat. Valid beats that arrive before the first accepted start after
a reset belong to no packet and are dropped at the distributor. Only payload
beats enter the tiles.

Each accepted start toggles a one-bit packet tag, which travels with the
packet's beats through the pipeline. Beats are classified in stage A, and an
accepted start acts in the cycle in which its beat is in stage B: the packet
and beat counters count, the correlator takes committed preamble words, and
the LMS engine copies ``mu``.

The tag is one bit, so it can repeat. When a packet's training never loads
(its preamble was cut by another start), the next packet carries the tag of
the last packet that did load, and its payload beats that arrive before its
own training load update the accumulators of that packet. A framer that
keeps the 40-beat gap and never cuts a preamble does not meet this case.

Distributor
~~~~~~~~~~~

Stage A registers ``rx_data``, ``rx_valid`` and ``rx_start`` every cycle. It is
the only free-running data register, because ``rx_valid`` arrives 400 ps into
the cycle and no clock gate can take its enable from a pin.

Stage B loads each preamble and payload beat and holds during all other
beats, dropped ones included. Beside the 32 samples of each polarization it
keeps the last ``c`` samples of the previous loaded beat (the tail). Reset
clears the tail and the last ``c`` samples of each polarization in stage B,
which become the tail, so the first beat after a reset sees a tail of zeros.
The other samples need no reset, because nothing reads them before a beat has
been loaded.

The window of position k takes, for tap t, sample ``i = 2k - c + t``:

- ``0 <= i <= 31``: sample i of the beat in stage B;
- ``i < 0``: sample ``32 + i`` of the previous valid beat, from the tail;
- ``i = 32`` (only position 15 at ``TAPS = 5``): sample 0 of the beat in
  stage A if that beat is valid, else zero. The window does not wait for a
  later beat.

Stage B drives the 16 windows, ``win_valid`` (a payload beat is in stage B),
``win_start`` (the first payload beat of a packet) and the packet tag.

Tile
~~~~

Each tile computes, for its position, with window samples ``x[t]`` and
``y[t]`` and coefficients ``h``:

.. code-block:: text

   sum_x = SUM over t of  h_xx[t]*x[t] + h_xy[t]*y[t]
   sum_y = SUM over t of  h_yx[t]*x[t] + h_yy[t]*y[t]
   soft  = clamp(rhaz(sum, 4), -127, 127)      for each of the four components

A complex product is four real 6x7 products,
``(hr*xr - hi*xi) + j(hr*xi + hi*xr)``. The sums are exact (18 bits at most).
The saturation is symmetric, so the slicer never sees the code -128.

The slicer decides each component ``v`` of the soft output as
``d = s * (|v| >= 32 ? 48 : 16)`` with ``s = +1`` for ``v >= 0`` and -1
otherwise. The error is ``v - d``, and its sign bit is 1 when the error is
negative. A zero error counts as positive.

Operand isolation forces the Booth digits of every sample to zero while the
window register holds no valid beat. Every partial product is then zero, so a
coefficient broadcast during idle beats does not toggle the multipliers'
adders.

Correlator
~~~~~~~~~~

The preamble is 64 QPSK symbols on each polarization, symbol n of the packet
being position ``n mod 16`` of preamble beat ``n div 16``. A stored symbol
takes two bits, bit ``2i`` for the sign of I and bit ``2i+1`` for the sign of
Q of symbol ``16w + i`` of word w, 1 meaning -1. A symbol is therefore
``p = (1 - 2*sI) + j(1 - 2*sQ)``.

Over the four preamble beats the correlator forms, from the on-time samples
``r_x`` and ``r_y`` of each position:

.. code-block:: text

   a = SUM r_x * conj(p_x)      b = SUM r_x * conj(p_y)
   c = SUM r_y * conj(p_x)      d = SUM r_y * conj(p_y)

Each sum has 64 terms whose components lie within -64 and 64, so every
element lies within -4096 and 4096. These sums are ``J`` scaled by 1/128 per
unit of the symbols' squared magnitude 2, in the format above: a unit channel
gives ``a = d = 1024`` and ``b = c = 0``. The preambles must be orthogonal;
the correlator does not test that. The reset value of both preambles is an
orthogonal pair (doc/interface.rst).

Inverter
~~~~~~~~

The inverter computes ``W = J^-1`` once a packet. All its products go through
one shared complex multiplier of four 16x16 real multipliers. An operation is
issued in cycle i with its operands in registers, and its exact complex
product (33-bit components) is in the multiplier's output register in cycle
``i + 3``. The steps are exact integer operations:

1. ``P1 = a*d``, ``P2 = b*c``, ``det = P1 - P2``.
2. Normalize: ``mag(v) = v`` for ``v >= 0``, else ``-v - 1``;
   ``L = bitlen(mag(det.re) OR mag(det.im))``; ``s = max(0, L - 14)``;
   ``dn = det >>> s`` (arithmetic shift, each component). Both components of
   ``dn`` lie within -16384 and 16383.
3. ``D = dn.re^2 + dn.im^2``, the real part of ``dn * conj(dn)``.
4. If ``D = 0`` the matrix is singular (step 9). Otherwise ``k = bitlen(D)``
   and ``m = D >> (k - 15)`` for ``k >= 15``, else ``D << (15 - k)``, so that
   ``2^14 <= m < 2^15``.
5. Table: ``x0 = T[(m >> 8) AND 63]`` with
   ``T[i] = floor((2^30 + h) / (2*h))``, ``h = 2^14 + 256*i + 128``. So
   ``T[i]`` is ``2^29 / h`` rounded half up, and ``T[0] = 32514``.
6. Newton-Raphson step: ``t = m*x0``; ``e = (2^30 - t) >> 15``;
   ``x1 = min((x0*e) >> 14, 32767)``.
7. ``q = (conj(dn) * x1) >>> 15``, each component. Both lie within -16384 and
   16384.
8. With ``sh = 25 - k - s`` and the adjugate ``A11 = d``, ``A12 = -b``,
   ``A21 = -c``, ``A22 = a``, each element is
   ``W_ij = clamp(scale(A_ij * q, sh), -32767, 32767)`` per component, where
   ``scale(v, sh) = v * 2^sh`` for ``sh >= 0`` and ``rhaz(v, -sh)`` otherwise.
9. A singular matrix (``D = 0``, which happens exactly when ``det = 0``) gives
   ``W_ij = 32767 * sign(A_ij)`` per component (0 where the component is 0),
   sets the sticky status bit SINGULAR, and still loads.

``W_ij`` is in accumulator format. On a unit channel the steps give
``W11 = W22 = 16382`` and ``W12 = W21 = 0``, which round to coefficients of 32
and 0.

LMS engine
~~~~~~~~~~

The engine holds ``4*TAPS`` complex 16-bit accumulators, one for each tap of
each filter. The coefficient of an accumulator value ``w`` is
``clamp(rhaz(w, 9), -63, 63)``.

A training load writes ``W11``, ``W12``, ``W21`` and ``W22`` into the cursor
taps of ``h_xx``, ``h_xy``, ``h_yx`` and ``h_yy``, writes zero into every other
tap, and loads the broadcast register with the coefficients of those values.

Each payload beat carries a rotating position ``p``: 0 for the first payload
beat of a packet, then one more for each payload beat, modulo 16. The engine
takes the error signs of tile ``p`` for that beat, and the window of position
``p`` of the same beat, delayed from stage B by exactly the 6 cycles that the
error takes. With ``ex = (1 - 2*eXI) + j(1 - 2*eXQ)`` and ``ey`` alike, each
tap t is updated as

.. code-block:: text

   h_xx[t] -= step(ex * conj(x[t]))      h_xy[t] -= step(ex * conj(y[t]))
   h_yx[t] -= step(ey * conj(x[t]))      h_yy[t] -= step(ey * conj(y[t]))

where ``step(g) = sgn(g) * ((|g| * 256) >> mu)`` per component, and each
result is clamped to -32767 and 32767. The shift rounds the magnitude toward
zero, and the step then takes the sign of ``g`` back, which makes
``step(-g) = -step(g)``. ``mu`` is the step size (0 to 15, 8 after reset): at
8 a step moves a component by at most 64 codes, and up to 8 the shift drops
no ones. Above 8 the steps of small gradients round to 0, and at 15 every
step is 0 (``|g|`` is at most 64), so LMS then holds the trained set.

At full scale the loop settles for ``mu`` of 7 and above. On a clean unit
channel over 20,000 payload beats the model leaves about 1e-4 of the
decisions wrong at 8 (0.9e-4 to 1.4e-4 over five seeds), about 2.5e-2 at 7,
and 70% or more at 6 and below. From 9 to 13 no decision of such a run is
wrong, and at 14 and 15 the steps are 0 there, so the taps keep the trained
set.

Each component of ``e * conj(s)`` for a sample ``s = x + jy`` is one of
``x + y``, ``x - y`` or their negations. The engine therefore registers the
error signs, and the magnitudes of ``step(x + y)`` and ``step(x - y)`` with
the signs of ``x + y`` and ``x - y``, for every sample in one cycle, and
takes the error's sign in the next. A negated gradient has the same step
magnitude with the other sign, so the negated steps need no second shifter,
and the error from the tiles passes only the position select before its
register.

An update is applied only when all of these hold: the beat is a payload beat,
LMS is enabled (CTRL.LMS_EN), a training load has happened since reset, and
the beat's packet tag equals the tag of the packet whose training made the
last load. Updates of one packet therefore stop at its last payload beat, and
are dropped once the next packet's training has loaded. When a training load
and an update fall in the same cycle, the load wins.

Broadcast
~~~~~~~~~

A six-bit counter, 0 after reset, counts every cycle. When it reads 63, the
broadcast register loads the coefficients of the accumulators as they are in
that cycle. A training load also loads it, and wins when the two fall in the
same cycle.
``coef_load`` is 1 in the cycle after each load, and every tile's coefficient
register takes ``coef_data`` at the end of that cycle.

Register port and bank
~~~~~~~~~~~~~~~~~~~~~~

The register bank lives in the ``clk`` domain. Every ``reg_`` input is
captured in a port register on ``reg_clk``. When the port register shows a
request and the port is idle, the write flag, address and write data are
copied into hold registers; one ``reg_clk`` cycle later the request register
rises. The request crosses to ``clk`` through a two-stage synchronizer, and
the hold registers reach the bank by a path held to one core period. The bank
performs the access in the ``clk`` cycle in which the synchronized request is
high and the acknowledge register is low; a read captures the word into a read
register. The acknowledge then rises and crosses back through a two-stage
synchronizer on ``reg_clk``. When it is seen, ``reg_rdata`` loads from the read
register, which is stable by then, and ``reg_ack`` rises. When the port
register shows ``reg_req`` low, ``reg_ack`` falls and the request register
falls, and the port accepts no new request until the synchronized acknowledge
has fallen too.

``reg_ack`` therefore rises at the fifth ``reg_clk`` edge after the edge that
first samples ``reg_req``, and the port is idle again three edges after the
one that samples the request low.

Pipeline
--------

Cycle numbers count from a beat at the pins (cycle 0). A value said to be in a
register in cycle n is held there during cycle n.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Unit
     - Load enable
   * - 1
     - stage A: ``rx_`` port register
     - distributor
     - every cycle
   * - 2
     - stage B: samples and tail
     - distributor
     - valid beat in stage A, or reset
   * - 3
     - window register
     - tile
     - ``win_valid``
   * - 4
     - products (operands isolated)
     - tile
     - valid of cycle 3
   * - 5
     - carry-save partial sums
     - tile
     - valid of cycle 4
   * - 6
     - rounding, saturation, soft output register
     - tile
     - valid of cycle 5, or reset
   * - 7
     - slicer and error signs
     - tile
     - valid of cycle 6, or reset
   * - 8
     - error of position p, and the steps of x + y and x - y for each sample
       of that beat's window (``x`` and ``y`` its real and imaginary parts)
     - LMS engine
     - payload beat in cycle 7
   * - 9
     - accumulators updated
     - LMS engine
     - update enable, training load or reset

``soft_data``, ``soft_valid`` and ``soft_start`` of a payload beat at the pins
in cycle 0 appear in cycle 6. Every clock-gate enable comes from a register of
the valid pipeline one stage earlier. Every register with a reset value has the
synchronized reset in its gate's enable, so reset clears it while no beat is
valid. The soft output register resets to zero and holds between payload
beats, so ``soft_data`` is defined in every cycle.

Training schedule
-----------------

Cycles count from the last preamble beat at the pins (cycle 0). A step's
logic works in the cycle given and its result is registered at the end of it.
An operation said to be issued has its operands in registers in that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1, 2
     - stages A and B
   * - 3, 4
     - correlator adder trees
   * - 4
     - ``a``, ``b``, ``c``, ``d`` accumulated
   * - 5, 6
     - ``a*d`` and ``b*c`` issued
   * - 9
     - ``det`` formed and normalized into ``dn``
   * - 10
     - ``dn*conj(dn)`` issued
   * - 13
     - ``k``, ``m`` and ``x0`` registered
   * - 14
     - ``m*x0`` issued
   * - 17
     - ``e`` registered
   * - 18
     - ``x0*e`` issued
   * - 21
     - ``x1`` registered
   * - 22
     - ``conj(dn)*x1`` issued
   * - 25
     - ``q`` registered
   * - 26 to 29
     - ``A11*q``, ``A12*q``, ``A21*q``, ``A22*q`` issued
   * - 29 to 32
     - each ``W_ij`` scaled, rounded, saturated and registered as it leaves
   * - 33
     - accumulators and broadcast register load
   * - 34
     - ``coef_load`` is 1, and every tile's coefficient register loads
   * - 35
     - the coefficient register of every tile holds the trained set

Training therefore takes 35 cycles against the 40 allowed. A payload beat at
the pins in cycle j is filtered in cycle ``j + 3``, so the first beat that
uses the trained set is the one at the pins in cycle 32. The five spare
cycles allow up to two repeater stages in the broadcast if the layout needs
them. A new accepted start restarts the correlator, and a correlation that
completes while the inverter is busy restarts the inverter. A start restarts
only a preamble that is still arriving. A preamble whose fourth beat has been
accepted completes its correlation. The inverter is busy up to cycle 32, so a
correlation that completes in the load cycle lets that load happen.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
asynchronous at the pins. Each is synchronized into both clock domains by a
reset synchronizer that asserts asynchronously and releases after two edges
of that domain's clock. Every other register is reset synchronously, because
ASAP7 has no scan flip-flop with a reset pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n`` alone
     - the datapath control, the valid flags of stages A and B, the tail, the
       correlator, inverter, LMS accumulators and broadcast, the tiles' valid
       flags, soft outputs, error signs and coefficients, the register bank,
       and the handshake registers of both sides of the register port
     - the samples of stages A and B outside the tail, the tiles' window and
       sum registers, and the hold, address and data registers of the port
   * - ``reg_rst_n`` alone
     - the handshake registers of both sides of the register port and the
       ``reg_clk`` output registers
     - the datapath, the register bank and its contents
   * - both
     - everything above
     -

The handshake registers on the ``clk`` side are cleared synchronously by the
``clk``-domain copies of both resets, and those on the ``reg_clk`` side by the
``reg_clk``-domain copies, so a reset of one domain never clears a register
of the other domain asynchronously. A write that the bank performs is
therefore whole.

The tile registers its ``rst_n`` input once next to the pin, so a tile's reset
lags the top's by one cycle.

The minimum asserted length of each reset is 20 ns, two periods of
``reg_clk``. That is long enough for both synchronizers of that reset to
assert and for at least one edge of each clock to clear the registers of its
domain. A shorter pulse is not supported.

When ``rst_n`` rises ahead of ``clk`` edge E by at least the synchronizer's
recovery time, registers that load at edges up to E+1 are still reset, and the
first beat accepted is the one sampled at edge E+2. The same holds for
``reg_rst_n`` and ``reg_clk``: a request sampled at edge E+2 of ``reg_clk`` is
the first one the port takes. Release close to an edge can add one cycle.

Scan
----

Every register is a scan flip-flop except the reset synchronizers, which stay
out of the chains because they assert asynchronously. Clock gates take
``scan_en`` on their test enable. Chains never mix clocks.

The tile has one chain. The top has nine, eight on ``clk`` and one on
``reg_clk``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path from ``scan_in`` to ``scan_out``
   * - k = 0 to 7
     - ``clk``
     - ``u_tile_2k``, then ``u_tile_2k+1``, then one eighth of the top's own
       ``clk`` flops
   * - 8
     - ``reg_clk``
     - every ``reg_clk`` flop of the register port

Positions 2k and 2k+1 sit in neighbouring tile slots (see Floorplan), so the
link between the two tiles of a chain is short. The RTL carries the tile
links and the chain ends: ``scan_in[k]`` drives the chain input of
``u_tile_2k``, whose chain output drives ``u_tile_2k+1``. The top's own flops
become scan flops after synthesis and are spliced into each chain after
placement, between its last tile and its output gate, in the order of their
placed positions. In the RTL, chain 8 is a plain wire from ``scan_in[8]`` to
its output gate. Only the chain ports differ between the RTL and the netlist,
and the tiles' chain pins keep their RTL nets.

Every ``scan_out`` bit is the AND of its chain's end and ``scan_mode``, so
the chain outputs are 0 whenever ``scan_mode`` is 0, in functional operation
and from the first moment after power-up. With ``scan_mode`` at 1 the last
flop of the chain shows at ``scan_out``. In the RTL, which has no scan flops,
chains 0 to 7 then read 0 and ``scan_out[8]`` follows ``scan_in[8]``.

Floorplan
---------

The outline is a 2:1 bounding box of width ``2H`` and height ``H`` less its
upper-right quarter, which the FEC decoder occupies. No cell, wire, strap or
pin of the block enters that quarter. Each of the other three quarters holds
six tile slots, three columns by two rows, with plain channels of at most
12 um. The two slots at the west end of the lower-left quarter hold the top's
own logic: the distributor along the west edge, the correlator, inverter and
LMS engine beside it, and the register port at the south edge.

Tiles in the upper-left quarter sit along the notch's vertical inner edge, and
tiles in the lower-right quarter along its horizontal inner edge. Every
instance uses the one tile layout, placed as drawn or mirrored, because ASAP7
cells cannot be turned by 90 degrees. The top carries each tile's outputs to
the nearest inner edge, at most about 280 um.

Symbol positions follow the soft output pins along the L: the upper-left
quarter from its top row, then the lower-left quarter east of the top's own
slots, then the lower-right quarter column by column. Positions 2k and 2k+1
therefore always sit in neighbouring slots.

The tile's size follows from its cell area at 58% utilization. At
``TAPS = 5`` the synthesized tile, counting each flop as its scan flop, takes
3,127 um2. Its core is then 62.64 um high, the nearest multiple of 2.16 um to
the height that an aspect ratio of 0.75 gives, and 86.40 um wide, which holds
57.8%. The outline adds 1.08 um on each side, 88.56 by 64.80 um. Three columns
with two channels of 11.88 um and two rows with a channel of about 10.3 um
then give ``H`` = 301.32 um, and a bounding box of 602.64 by 301.32 um whose
L covers 136,190 um2. The derivation is in the top
floorplan record in ``runs/``.

The tile's wiring stays between y = 0.256 and 64.085 um, and its abstract
closes every layer that it uses over that band. The strips below and above
are left to the top's wires, and the abstract does not change when the tile
is routed again.

Long buses
~~~~~~~~~~

The top's own logic in the two west slots drives three buses to the tiles:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Loads
     - Farthest pin
   * - Coefficient broadcast (``u_lms`` to every tile's ``coef_data``)
     - 280
     - 16 tiles each
     - about 510 um (``u_tile_15``)
   * - Windows (stage B to each tile's ``win_data``)
     - 120 a tile
     - one tile each
     - about 510 um
   * - Error signs (each tile's ``err_sign`` to ``u_lms``)
     - 4 a tile
     - the LMS engine
     - about 510 um

Every tile takes these pins on its west edge, so the buses leave the west
slots along the lower arm's three horizontal channels and along the upper
arm's west strip and channels, and reach each tile in the vertical channel
beside it. A tile leaves M6 and M7 free, so wires cross the tiles on those
layers and the global router chooses them. Repeaters cannot stand on a tile,
so they are legalized into the channels, which are 11.9 um wide between
columns and 10.5 um between rows. The cells are the repair's own choice of
BUFx2 to BUFx12: repair of slew and capacitance at placement, and repair of
slew, capacitance, setup and hold at SS and FF after global routing, on the
router's wires.

A broadcast bit is one net of about 1,300 um that reaches every tile, so its
delay at SS is set by the far tiles of the lower-right quarter. From the
broadcast register to ``u_tile_15`` it must fit in one cycle less the 30 ps
setup uncertainty and about 70 ps of OCV on the two clock paths (see Clock
trees). If the routed broadcast cannot meet a cycle, a register stage is
added at the far quarter, which the training schedule allows (35 of 40
cycles are used).

Each tile input takes the broadcast or window bit into a buffer of the kit,
whose slew limit is 320 ps, and the tile's timing views carry that limit on
every input pin, so that the top's repair and its slew check hold the bus to
it at the tile's edge. The views' setup and hold constraints are single
values that do not change with the slew at the pin, so the slew at a tile
pin also moves flat timing away from the views: in run N, whose views had no
limit, coefficient bits reached ``u_tile_14`` with 1.05 ns of slew at TT, and the
tile's input buffer took 155 ps at SS in flat timing.

Clock trees
-----------

Both levels build their trees from BUFx12 with clock wires estimated on M5,
where the tree is routed with M4. The platform's average clock wire is about
2.7 times as resistive, and would lengthen every tree.

The tile's tree drives its 1,533 scan flops and six clock gates. One buffer
(``clkbuf_pin``) beside the clock pin drives both roots of the tree, so that
the pin has a single load. The top's wire into the tile and the slew it brings
are then common to every path inside the tile, and flat timing reads the same
hold there as the tile alone. The insertion delay, between 212 and 248 ps at
SS and between 130 and 151 ps at FF on rising edges (tile run E, extracted
wires), stands in the tile's timing views as the clock tree path of its clock
pin. Views written before commit 40f5a42 left the extracted wires out of the
timer and gave 170 to 216 ps and 101 to 128 ps; every top run up to P was
built and signed off on those (run record "Tile timing views without their
wires").

The top's tree has two parts: a trunk from ``clk`` to 16 tile clock pins and
to the root of the top's own logic, and below that root a tree that the tree
builder makes for the top's registers and clock gates, as it does inside each
tile. The trunk is built by script from the floorplan, so that every branch has
the same buffers and the same wire, and the tiles' registers and the top's
registers therefore drift together between SS and FF. A branch that is
balanced by buffers against a branch of long wire does not: cell delay at FF is
a little over half of that at SS, while wire delay is the same at every corner
in ASAP7.

Trunk
~~~~~

The tiles' clock pins sit on their west edges, 42.6 um above the bottom edge,
so each column of two tiles has its pins 75.3 um apart in the channel west of
the column. The trunk has three levels, all of BUFx12:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Length
     - Segments
   * - Quarter
     - root buffer at the ``clk`` pin
     - a quarter point in each of the three quarters
     - 403.2 um
     - 6
   * - Column
     - quarter point
     - a column point for each of its three columns
     - 110.7 um
     - 2
   * - Pin
     - column point
     - the column's two tile clock pins
     - 40.7 um
     - 1

A quarter point stands where the middle column's vertical channel meets the
quarter's horizontal channel between its two rows (y = 75.5 um in the lower
arm and 226.0 um in the upper-left arm). The lower-right quarter's branch runs
straight east along the lower arm's middle channel in six segments of 67.2 um.
The lower-left and upper-left branches are shorter by nature (101.9 and 255.8
um) and end in a spur that runs on past the quarter point along the channel
and back to it, so that all three are 403.2 um. A column point stands 3 um
west of its column's pins, halfway between them. The side columns' branches
run 100.4 um along the channel and 10.2 um up the column's channel, in two
segments of 55.3 um. The middle column's branch runs 10.2 um up and then
50.2 um on up its channel and back.

A buffer stands at the turn of every spur, so that the router lays each
segment at its planned length. A branch with a spur therefore has segments of
two lengths, one for the way out and one for the way back: four of 63.1 um and
two of 75.3 um in the lower-left quarter, five of 65.9 um and one of 73.7 um
in the upper-left quarter, and 60.4 um and 50.2 um in a middle column.

In the lower-left quarter the west column holds the top's own logic instead of
two tiles. Its column point drives the roots of the top's tree.

Every path from ``clk`` to a tile clock pin therefore passes nine BUFx12 and
554.5 um of wire, and every such path is the same down to the legalization of
its buffers.

The top's tree
~~~~~~~~~~~~~~

The tree builder runs with the tile clock pins disconnected, so it builds
only the top's register tree and the tree of its clock gates, from the clock
pin, and balances them against each other inside the two west slots. Both are
short trees of buffers, as in a tile. The trunk is then put between the pin
and the roots that the tree builder made.

Every register hangs on a leaf of its tree. Where the tree builder leaves a
register on a net that also drives clock buffers, the register is moved down
to the output of the nearest of those buffers, stage by stage, before the
trunk is built. Such a register would otherwise take its clock at the far end
of a branch wire with the slew of a branch: in run N, ``u_lms.sum_exact[0]``
hung on a clock gate's branch net with nine buffers over 61 um and had
65.7 ps of clock slew at TT against 60 ps.

The top's tree and a tile's tree do not have the same insertion. The tile's
registers are clocked on average 230.1 ps after its clock pin at SS, 172.5 ps
at TT and 140.1 ps at FF (the mean over its 1,533 registers on the routed
tile of run E, one corner a session; run D, without the clock entry buffer,
gave 209.4, 157.7 and 128.3 ps). The top's tree is deeper, because the tree builder delays its register
tree to match the clock gates' branches. After the trunk is built, the mean
clock arrival of the top's registers is compared with that of the tile
registers (each tile pin's arrival plus the tile's mean), late at SS and early
at FF. BUFx12 stages are then added one at a time in front of every tile
column's pins (or of the top's roots, whichever side is earlier), each about
10 um from the last, for as long as the larger of the two gaps shrinks. These
are stages like the trees' own, so the match holds at both corners.

Expected figures
~~~~~~~~~~~~~~~~

A BUFx12 stage that drives 67 um of M5 and the next buffer's 1.16 fF adds
about 8 ps of wire delay (0.5 x 19.3 ohm/um x 0.172 fF/um x 67 um squared, and
the wire's resistance into the next input) to 34 to 37 ps of its own at SS.
On the built trunk a stage averages 46.5 ps late at SS and 26.3 ps early at
FF, so the tile pins see about 420 ps at SS and 238 ps at FF before matching.

On run L's placement the top's registers were clocked on average 61 ps later
than the tiles' at SS and 24 ps later at FF, and two matching stages left
7 ps at SS and 5 ps at FF. On run M's placement the top's tree came out 82 ps
later at SS and 36 ps at FF, and three stages left 1.7 ps and 9.0 ps. The
tile pins then lie within 8 ps of each other at both corners.

Skew between tile registers of different tiles is the tile's own spread (30 ps
at SS between its earliest and latest register) plus those 8 ps. The top's
registers spread by about 46 ps at SS about their mean, mostly between the
register tree and the clock gates' branches.

The mean insertion is about 700 ps at SS. Only the root buffer is common to a
top register and a tile register, so 5% OCV takes about 70 ps from every path
between the top and a tile at SS, and about 40 ps at FF. The input ports see
the same: their minimum input delay counts from the mean arrival, so a stage A
register needs about 85 ps of input delay for hold at SS and 60 ps at FF,
which the repair adds as delay cells beside each register.

Registers on the paths of the top's ports must be clocked within 50 ps of the
mean arrival of their clock. The stage A registers sit in the top's tree and
the soft output registers in the tiles, next to their pins.

Repair
~~~~~~

Timing is repaired after each tree at SS and FF with the constraints read
again, since the port budgets count from the mean arrival of the built tree.
Ahead of the hold repair, each stage A register gets HB4 delay cells (50 ps
each at SS), as many as its hold slack asks, since its input needs about
90 ps and plain buffers would give it in chains of seven.

After global routing the stock repair mends slew, capacitance, setup and
hold on the router's wires. A second pass then reads the constraints again,
mends slew, repairs the setup endpoints that still miss, mends slew again
and repairs hold, because setup moves can size a broadcast repeater up until
its net is far over the slew limit. Drivers still over the limit are swapped
to their SLVT twins, which have the same footprint. Neither repair at global
routing removes buffers: in run O's first global routing the setup repair
removed 44 buffers after the slew repair and left far tile pins of the
broadcast at up to 1.1 ns of slew.

Closing stages
~~~~~~~~~~~~~~

After routing and fill, ``make -f flow/mothwort_eq.mk eco-all`` runs the
closing stages on the filled database, once (a stamp file keeps a later
``make`` from running them on their own result):

1. The setup ECO swaps the cells of every path that keeps less than 10 ps of
   setup at SS to their SLVT twins, which have the same footprint, so that no
   wire moves; registers and clock cells keep their threshold voltage. Paths
   that end on a tile's input pin are held to 70 ps instead. The tile's
   timing view gives each input one scalar setup and hold time, taken with no
   slew at the pin and without the derates on the tile's own tree, and flat
   timing of run O read the broadcast into ``u_tile_15`` 69 ps worse than the
   view (-57.9 against +11.3 ps at SS, with 137.7 ps of slew at the pin).
2. The port and clock ECO, then routing of the changed nets and a new
   extraction:

   - The trunk is balanced on the extracted wires. The mean register arrival
     of each tile (its clock pin plus its insertion, with the derates) and of
     the top's own registers is taken late at SS and early at FF; the cost is
     the sum over both corners of each tile's squared distance from the top's
     mean, which is also the reference of the port budgets. Delay stages of
     the trunk buffer go in front of the earliest quarter, as many (up to
     four, each tried and taken out again) as lower the cost most; then trunk
     and matching buffers are swapped to their SLVT twins one at a time, the
     swap that lowers the cost most, while one lowers it by more than 1%. The
     tree's balance at placement cannot see coupling: in run O the
     upper-left branch segments carried 0.1 to 5.7 fF of coupling against
     about 4.5 fF in the lower arm, and the upper-left tiles were clocked
     67 ps before the top's mean at SS and 41 ps at FF.
   - Every output port that logic drives gets a BUFx2 beside its pin.
     Placement's port buffering passes by ports whose driver is held
     constant by case analysis, as the ``scan_out`` gates are in the
     functional mode.
   - Every register clock pin over 50 um from the buffer that drives it gets a
     clock buffer halfway along the wire.
   - Every register data pin under 3 ps of hold, where setup keeps 30 ps,
     gets a BUFx2 in front of it; an output port under 3 ps gets one in front
     of its output buffer; and a tile input pin under 15 ps of hold gets a
     chain of BUFx2 (one for every 12 ps missing, at most four) where its
     setup keeps the 70 ps of step 1 plus 30 ps. At the scan input of
     ``u_tile_8`` in run P the view, written with the tile's extracted
     wires, asks 121.7 ps of hold at FF where flat timing reads 127.9 ps.
   - Every path from an input port to a tile pin that is a string of
     single-load buffers and keeps less than the 70 ps of step 1 has its
     buffers taken out and a BUFx16f SLVT laid about every 80 um along a
     shortest way through the rows around the tiles. The flow's repair had
     left ``scan_in[7]`` to ``u_tile_14`` with two segments of 130 and
     94 um in run Y, which flat timing read at -13.8 ps of setup at SS where
     the views kept more than 10 ps.

3. The setup ECO again, on the new extraction.
4. The hold ECO, for what that extraction moved, without routing: while the
   worst hold slack is negative, the capture-side clock buffer (one that the
   launch register's clock does not pass) whose SLVT twin raises the worst
   hold slack most, with setup kept at 10 ps, is swapped. A second round of
   step 2 on run P stopped in detailed routing on the ``clk`` net
   (DRT-0206), so the flow does not route twice.
5. The output slew ECO, without routing: the driver of every output port
   whose transition at SS exceeds 280 ps with the constraints' loads is
   swapped to its SLVT twin, where output hold at FF keeps 20 ps. The
   constraints put no slew limit on the ports, while the cells that the chip
   puts behind them take at most 320 ps. The ``soft_data`` drivers sit
   beside the tiles, up to 160 um of wire from the notch. In run T (run Q
   through this stage) 13 ``soft_data`` drivers were swapped, and the worst
   transition at a pin went from 331.1 to 312.4 ps.
6. The flat timing ECO, without routing (``top_eco_flat.tcl``): the design
   is linked flat from both levels' final netlists and extractions, as the
   project's flat timing check links it, one corner a session. At FF, while
   the worst hold slack is under 2 ps, the swap that raises it most is
   kept among the worst endpoint's SLVT data cells of the top (back to LVT)
   and the top's clock buffers that reach its capture register and not its
   launch register (to SLVT). At SS, while the worst setup slack is under
   5 ps, the same is done with the LVT data cells of the top that are not
   registers and were not swapped at FF (to SLVT). A last session at each
   corner reads the result, and the stage fails on any slack under 0. In
   run Y the views kept +0.5 ps of hold at ``u_tile_3/coef_data[64]``,
   which flat timing read at -6.1 ps at FF.

In run P (run O's database through these stages) the port and clock ECO
added three delay stages in front of the upper-left quarter and swapped eight
trunk buffers, and took the spread between the groups from 85.7 to 23.0 ps at
SS and from 60.9 to 18.5 ps at FF after routing; the hold ECO swapped one
clock buffer (-1.4 to +0.9 ps). The run record in ``runs/`` gives the
figures.

The tile keeps 13 ps of hold margin in its repair and 6 ps at sign-off,
because the extracted layout moves the tile's worst scan shift paths by up to
6 ps after the last repair, at global routing. The top keeps 5 ps.

Output drive (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 drives each output from the buffer that placement's port
buffering put in, and the placer pulled the ``soft_data`` buffers back
beside the tiles, up to 160 um of M2 and M3 from the notch. The FEC decoder
then sees up to 312.4 ps of transition at SS with 5 fF, close to the 320 ps
that the kit's cells take at an input. Release 1.1 is an ECO on a copy of the
1.0 database (``eco/drive_outputs.tcl``, ``make eco-drive``) that leaves every
1.0 cell and pin where it is:

1. Every output port gets a buffer in the free row nearest to its pin. Along
   the horizontal inner edge these are the seven rows between the tiles and
   the edge. The vertical inner edge has no rows beside the tiles, whose
   halos reach the core's edge, so those buffers stand in the channel rows
   at the edge's end of each horizontal channel and above and below the
   tiles. The new cells alone are legalized, every 1.0 cell locked.
2. Each buffer is sized, from BUFx2 up to BUFx8, for at most 70 ps at its
   pin at SS with 10 fF, on the placement estimate.
3. Where the wire from the 1.0 driver to a new cell leaves more than 140 ps
   at the cell's input on the placement estimate, a BUFx4 repeater goes into
   the free row nearest the wire's middle, in up to three rounds. The flow's
   slew margin is 224 ps (30% under the kit's 320 ps); the 84 ps between
   them cover the estimate's error on wires that detour, which on the first
   routed build of the ECO (run V, without repeaters) read up to 95 ps under
   the extraction.
4. The estimates of steps 2 and 3 are made in sessions of their own on a
   copy of the ECO's database, since the ECO's session, with the global
   routing open for the change, does not time the wires to the new cells.
5. The nets of the new cells are routed again with every other wire held as
   it is. The router's checker then reads the new wires beside the held ones
   over the whole region of the change; a held net that it names beside a
   new one is freed and the new net is routed again, in up to three rounds.
   Then the rows are filled and the final report and GDS are made as the
   flow's own stages make them.

The ECO's targets, measured by ``make output-drive`` on its extracted
layout, are a transition of at most 100 ps at every output pin with 10 fF at
SS, TT and FF, no pin of an output path over 224 ps, and positive output
setup and hold with the budgets at every corner. Output setup keeps the
closing stages' 10 ps and output hold 5 ps. Its own sign-off configuration
(``signoff/mothwort_eq_drive.toml``) holds the logic, pins, pin order,
outline, clock tree and placement of the 1.0 database.

Power recovery (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closure sized the tile's cells for its worst paths, while most of its logic
keeps far more than the 10 ps of closing margin: at full load the tiles draw
181.0 mW of release 1.1's 212.7 mW, and their XNOR2x2 cells alone, the
multipliers' partial products, take 34.1 mW (the run record "Power
breakdown of the full-load workload (run W)"). Release 1.2 gives those cells
back the drive that they do not need, as an ECO on a copy of the released
tile (``eco/power_tile.tcl``, ``make eco-power-tile``):

1. The tile's routed database is extracted and timed at SS in a session of
   its own (``eco/power_select.tcl``), where the estimate reads the same
   40.6 ps of setup slack as sign-off.
2. Each cell with slack, most slack first, takes the smallest drive of its
   own function and threshold voltage that is no wider, has no more input
   capacitance on any pin, keeps 15 ps of setup slack on every path through
   it and leaves every pin of its output net under 100 ps. The 15 ps are the
   10 ps of closing margin and 5 ps for the stubs to the resized pins. The
   flow's own list of cells that it does not use (the kit's xp cells among
   them) does not bind here, since these cells are placed into sites that
   the larger cells held and are routed with the rest held.
3. The clock network, the registers, and every cell between a data input
   and its first registers or between the last registers and an output keep
   their sizes, so that the tile's clock tree and the timing of its ports
   stay as release 1.0 gives them to the top. So does every cell with a pin
   on a net of those port paths, or on a net with a wire on the track next
   to a clock wire, since resizing it would route that net again: a port
   net would change, and a net moved off the clock's next track would take
   its coupling away from the clock and speed the clock up.
4. A resized cell keeps its origin and orientation. Its nets are routed
   again with every other wire held, and no new wire may run on the track
   next to a clock wire, which the trunk's nondefault rule keeps free, but
   where it opens over a resized cell's pin. There a new net may run beside
   one clock net for 2 um at most, about 0.2 fF of coupling. The
   router's checker then reads the new wires beside the held ones in parts
   of 20 um, as in release 1.1. Fill takes the freed sites, and the final
   report is made as the flow's own stage makes it.
5. The new wires are longer than the ones they replace, and the final
   report times the routed tile on them. Paths left under 13 ps of setup at
   SS take the SLVT twins of their slowest free cells
   (``eco/power_setup.tcl``), which have the same footprint and pins, so no
   wire moves. Registers, the clock network and the port paths keep their
   cells. The final report and GDS are then made again.

The 1.2 tile's views must keep the 1.0 abstract byte for byte and every
arc of its timing views within 1 ps (``scripts/compare_views.py``), and the
1.2 top takes them with the 1.2 tile's GDS. The top keeps its cells: its
power lies in the switching of the sample bus and coefficient broadcast
wires and in its clock, and shrinking every top buffer and inverter that
keeps its slack would save 0.23 mW (``eco/power_top.tcl``). Release 1.2's
targets are a full-load power of at most 202.0 mW at TT, the closing margins
of 1.1 (setup at least 10 ps at SS at both levels, hold at least 6 ps in the
tile and no worse than 3.0 ps at the top), and no flat clock arrival at a
port register moved by more than 2 ps against 1.1 (``scripts/clock_compare.py``).
The sign-off configurations ``signoff/eq_tile_power.toml`` and
``signoff/mothwort_eq_power.toml`` hold the logic, pins, pin order, outline,
clock tree and placement of the released databases.

Power
-----

The tile grid is M1 and M2 rails with M5 straps, which are its supply pins.
The top adds M6 and M7 straps, sparse over the tiles to leave tracks for the
buses, and a dense M8 and M9 mesh. The chip's supply reaches M9 at points on a
40 um pitch per rail, which the IR analysis uses as its sources. The 3% of
static drop is shared out as 1.0% inside a tile and 2.0% in the top's grid.

A tile's M5 straps are fed only where the top's M6 straps cross them, so the
drop along M5 between crossings belongs to the tile's share. The M6 pattern
over the tiles is therefore fixed at the top (10.8 um pairs), and the tile's
IR analysis is fed at the M5 points under those straps, not along the whole
length of each strap.

Outside the tiles, the top's own cells sit on M1 and M2 rails with M5 straps
every 5.4 um, half the tile's pitch, because the top's own logic in the two
west slots draws the densest current of the block. With straps every 10.8 um
(run N) the static drop over that logic reached 2.47% on VSS, and an analysis
of the same layout with M1, M2, M5 and the vias up to V4 made ideal read
0.93%: most of the drop lay in the rails between straps and in the stacks
down from M5, which the closer straps shorten.
