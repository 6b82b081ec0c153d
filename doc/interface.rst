Mothwort-EQ interface
=====================

This page gives everything that is seen at the ports of ``mothwort_eq`` and
``eq_tile`` and in the register bank. Number formats, bus layouts and the
arithmetic are in the specification (doc/spec.rst), and the reference model in
``model/`` implements both documents.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``rx_data``
     - in
     - 768
     - ``clk``
     - west
     - 32 samples per polarization, 6-bit I and Q
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - west
     - the beat on ``rx_data`` is valid
   * - ``rx_start``
     - in
     - 1
     - ``clk``
     - west
     - first preamble beat of a packet, read only with ``rx_valid``
   * - ``soft_data``
     - out
     - 512
     - ``clk``
     - notch inner edges
     - 16 positions of (X I, X Q, Y I, Y Q), 8 bits each
   * - ``soft_valid``
     - out
     - 1
     - ``clk``
     - notch inner edges
     - ``soft_data`` holds a payload beat
   * - ``soft_start``
     - out
     - 1
     - ``clk``
     - notch inner edges
     - first payload beat of a packet
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in test modes
   * - ``scan_in``
     - in
     - 9
     - bit 8 ``reg_clk``, others ``clk``
     - south
     - chain inputs (see Scan)
   * - ``scan_out``
     - out
     - 9
     - bit 8 ``reg_clk``, others ``clk``
     - south
     - chain outputs, 0 while ``scan_mode`` is 0

Port budgets in ``func`` count from the mean clock arrival at the registers:
400 ps of input delay on ``rx_``, 350 ps of output delay on ``soft_``, and
4 ns each way on ``reg_``. In ``shift`` every port has 4 ns each way.

Sample stream
-------------

A beat is taken when ``rx_valid`` is 1 at a rising edge of ``clk``. A packet
is an accepted ``rx_start`` beat, three more valid beats of preamble, and then
payload beats until the next accepted start. Invalid beats may fall anywhere
and are skipped. The framer leaves at least 40 invalid beats between the last
preamble beat and the first payload beat, because training takes 35 cycles;
payload beats that come sooner are equalized with the coefficients in use
when they reach the tiles.

``rx_start`` without ``rx_valid`` is ignored. An accepted start during a
preamble begins a new packet, and the old one is dropped. Valid beats before
the first accepted start after a reset are dropped.

``soft_valid`` is 1 for exactly the payload beats of packets whose start was
accepted since the last reset, six cycles after each such beat was sampled at
the pins. The beat that would leave in the cycle after the first ``clk`` edge
of a core reset still leaves, because the tiles' reset lags by one cycle.
``soft_start`` is 1 with the first payload beat of each packet.
Between payload beats ``soft_data`` holds its last value, and after a reset it
is zero. The block never stalls or drops a payload beat, so a payload of N
beats without gaps leaves in N consecutive cycles: 16 symbols per polarization
per cycle.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. Every input is registered at
the pins, so each must settle within 4 ns of the ``reg_clk`` edge that
launches it. ``reg_write``, ``reg_addr`` and ``reg_wdata`` may settle later
than ``reg_req`` in the cycle in which it rises, and then stay constant until
``reg_ack`` rises.

1. The master raises ``reg_req`` with the other inputs.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` holds the word while ``reg_ack`` is 1.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``, and takes a new request once its internal
   handshake has returned to idle, about 3 ``reg_clk`` cycles later. A request
   raised sooner waits; it is not lost.

From an idle port, ``reg_ack`` rises at the fifth ``reg_clk`` edge after the
edge that first samples ``reg_req`` high, and falls at the edge after the one
that first samples it low. The port is idle again two edges later. A request
raised sooner waits for it.
Every address is acknowledged. Reads of unused addresses return 0, and writes
to them or to read-only fields are ignored.

Reset and the register port
---------------------------

No access is performed and no acknowledge is given while either domain is in
reset. ``reg_ack`` and ``reg_rdata`` are 0 from the first ``reg_clk`` edge of a
reset until the port takes its next request.

- An access cut by ``reg_rst_n`` is not acknowledged. It has taken effect,
  wholly, if the ``clk`` side performed it before the reset reached it, and not
  at all otherwise. Software that resets the port repeats any write it needs.
  A master that is reset with the port drops ``reg_req``; a request still held
  when the reset ends is taken as a new access and acknowledged.
- The port clears ``reg_ack`` and ``reg_rdata`` at the first ``reg_clk`` edge
  after a reset asserts, because every register of the port is reset
  synchronously.
- An access cut by ``rst_n`` alone is performed again after the reset ends if
  the master still holds ``reg_req``, and is then acknowledged. A write so
  repeated lands in the bank after its reset; a read returns the value after
  reset. A master that lowered ``reg_req`` during the reset simply starts
  again.
- After either reset ends, a request is taken from the third ``reg_clk`` edge
  at which the reset is released (doc/spec.rst, Resets).

Each reset must be held for at least 20 ns.

With ``scan_mode`` at 1 the reset synchronizers are bypassed, so each reset acts
in both domains directly from its pin. Registers are then reset at every clock
edge at which the pin is low, and the first beat accepted after ``rst_n`` rises
is the one sampled at the next ``clk`` edge.

Register map
------------

Addresses are word addresses on ``reg_addr``. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - ``0x4D510000 + TAPS``
     - identifier and ``TAPS`` in bits 7 to 0
   * - 0x01
     - CTRL
     - RW
     - ``0x00000001``
     - bit 0 LMS_EN; bit 8 COMMIT, write 1 to commit the preamble, reads 0
   * - 0x02
     - STEP
     - RW
     - ``0x00000008``
     - bits 3 to 0 ``mu``, the LMS step ``2^-mu``; steps round toward zero,
       so at 15 every step is 0 and LMS holds the trained set
   * - 0x03
     - STATUS
     - RO, bit 0 W1C
     - 0
     - bit 0 SINGULAR (sticky, write 1 to clear); bit 1 TRAINED, a training
       load has happened since reset; bit 2 PENDING, a commit waits for the
       next start
   * - 0x04 to 0x07
     - PRE_X0 to PRE_X3
     - RW
     - see below
     - X preamble, word w holds symbols ``16w`` to ``16w+15``
   * - 0x08 to 0x0B
     - PRE_Y0 to PRE_Y3
     - RW
     - see below
     - Y preamble, same layout
   * - 0x0C
     - PACKETS
     - RO
     - 0
     - accepted starts since reset, wrapping at 2^32
   * - 0x0D
     - BEATS
     - RO
     - 0
     - payload beats since reset, wrapping at 2^32

Symbol ``16w + i`` of a preamble word has the sign of I in bit ``2i`` and the
sign of Q in bit ``2i + 1``, 1 meaning -1.

The reset preambles are PRE_X = 0x3A6C95E1, 0xC71B2D48, 0x5E0F93A6, 0x8D4271BC
(words 0 to 3) and PRE_Y = the same symbols with both signs inverted on every
odd symbol, which is 0xF6A0592D, 0x0BD7E184, 0x92C35F6A, 0x418EBD70. The pair is
orthogonal, since ``p_y[n] = (-1)^n p_x[n]``.

When each write takes effect
----------------------------

- LMS_EN acts on the first update after the write.
- ``mu`` is copied to the LMS engine at each accepted start, so a write during
  a packet acts from the next packet. Each update uses the ``mu`` that the
  engine holds in its beat's cycle 8, so the last updates of a packet can take
  the ``mu`` that the next start copies.
- Preamble words are staged. A write to CTRL with COMMIT set marks them
  pending (STATUS.PENDING). At the next accepted start the correlator takes all
  eight staged words together and PENDING clears. Until then it uses the
  words it took last, or the reset preambles. Write the eight words, then
  commit, and wait for PENDING to clear before writing them again. A word
  written while PENDING is set is taken at the start with the others, if the
  write lands before it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Events in one ``clk`` cycle
     - Outcome
   * - Commit write and an accepted start
     - that start uses the words it would have used without the commit;
       PENDING ends at 1 and the next accepted start takes the staged words
   * - Preamble word write and an accepted start that takes the words
     - the start takes the word as it was before the write; the new word is
       staged and waits for a new commit
   * - STEP write and an accepted start
     - the start copies the old ``mu``
   * - STATUS write clearing SINGULAR and a singular training load
     - SINGULAR ends at 1
   * - Read of PACKETS or BEATS and an event that counts
     - the read returns the value before the count
   * - Read of STATUS and a training load
     - the read returns the value before the load
   * - Training load and an LMS update
     - the load wins and the update is dropped
   * - Training load and the broadcast counter at 63
     - the broadcast register takes the trained coefficients
   * - LMS_EN write and an LMS update
     - the update follows the old LMS_EN

Scan
----

Every ``scan_out`` bit is 0 whenever ``scan_mode`` is 0, whatever its chain
holds, from power-up on and whether or not a reset has been applied. While
``scan_en`` is 0, ``scan_in`` changes no register.

To shift, hold ``scan_mode`` and ``scan_en`` at 1. Each rising edge of a
chain's clock then moves its bits one flop on: ``clk`` for chains 0 to 7 and
``reg_clk`` for chain 8. Chain k of 0 to 7 enters tile ``u_tile_2k`` at
``scan_in[k]``, passes on to ``u_tile_2k+1`` and ends in the top's own flops,
and chain 8 holds the register port's flops. Every scan flop passes on the
complement of its bit, because the ASAP7 scan flop has only an inverted
output, so a chain with an odd number of flops shifts out the complement of
what went in. The number of the top's flops on each chain is set when the
chains are stitched after placement. The scan shift record in ``runs/``
gives each chain's length and polarity for the run that it names.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, registered once in the tile, synchronous
   * - ``win_data``
     - in
     - ``24*TAPS``
     - sample window of the tile's position
   * - ``win_valid``
     - in
     - 1
     - a payload beat is on ``win_data``
   * - ``win_start``
     - in
     - 1
     - first payload beat of a packet
   * - ``coef_data``
     - in
     - ``56*TAPS``
     - coefficient set, every component within -63 and 63
   * - ``coef_load``
     - in
     - 1
     - load ``coef_data`` at the end of this cycle
   * - ``soft_data``
     - out
     - 32
     - soft output (X I, X Q, Y I, Y Q)
   * - ``soft_valid``
     - out
     - 1
     - ``soft_data`` holds a payload beat
   * - ``soft_start``
     - out
     - 1
     - first payload beat of a packet
   * - ``err_sign``
     - out
     - 4
     - error signs of the beat that left ``soft_data`` one cycle earlier
   * - ``scan_en``, ``scan_in``
     - in
     - 1 each
     - scan shift enable and chain input
   * - ``scan_out``
     - out
     - 1
     - chain output

Every tile input is registered next to its pin, and every output comes from a
register next to its pin. ``win_data`` taken in cycle 2 gives ``soft_data`` in
cycle 6 and ``err_sign`` in cycle 7 (doc/spec.rst, Pipeline). The coefficient
register takes ``coef_data`` at the end of a cycle in which ``coef_load`` is 1.
A tile's ``soft_data`` is zero after reset and holds between payload beats;
``err_sign`` is zero after reset and holds likewise.
