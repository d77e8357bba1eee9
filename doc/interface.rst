Cianjur-RXBF interface
======================

Cianjur-RXBF has one clock, ``clk`` (941 ps), one reset, ``rst_n``, a 128-bit ingress stream and a 64-bit beam stream, both AXI4-Stream without ``tready``. Every control function is reached in-band: you send steering weights, calibration commands and readback requests as packets on the ingress stream, and readback data comes back on the beam stream between beam transfers.

In this document a cycle is a rising edge of ``clk``. A value "at the pins at cycle t" is the value that the block samples, or that you sample, at edge t.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - clock, 941 ps
   * - ``rst_n``
     - in
     - reset, active low, asynchronous at the pin (synchronised inside)
   * - ``s_axis_tdata[127:0]``
     - in
     - eight 16-bit lanes; lane j is bits 16j+15 to 16j
   * - ``s_axis_tvalid``
     - in
     - beat valid; there is no ``tready``, so every valid beat is taken or dropped
   * - ``s_axis_tlast``
     - in
     - last beat of a packet
   * - ``s_axis_tuser[1:0]``
     - in
     - packet kind, held for every beat of a packet (see `Packet kinds`_)
   * - ``m_axis_tdata[63:0]``
     - out
     - beam transfer or readback word
   * - ``m_axis_tvalid``
     - out
     - transfer valid
   * - ``m_axis_tuser[1:0]``
     - out
     - transfer kind (see `Output transfers`_)
   * - ``scan_en``
     - in
     - scan shift enable; hold it at 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - sixteen scan chains

Ingress stream
--------------

Packet kinds
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - ``tuser``
     - kind
     - beats
     - content
   * - 0
     - snapshot
     - 4
     - one time sample of all 32 elements, on four consecutive cycles
   * - 1
     - steering weights
     - 12
     - two complex weights for every element
   * - 2
     - calibration command
     - 4
     - one command word
   * - 3
     - readback request
     - 4
     - one request word

A packet ends with ``tlast`` on its last beat. A packet that has the wrong number of beats, or whose ``tuser`` changes before its ``tlast``, is malformed. A malformed snapshot is discarded and counted in ``discarded_snapshots``. Any other malformed packet has no effect and is counted in ``malformed_packets``. Control packets may have idle cycles (``tvalid`` low) between their beats. A snapshot must not: a snapshot whose four beats are not on consecutive cycles is discarded as a whole.

The link carries eight element samples a cycle, so every control packet takes the place of one or more snapshots. The beamformer keeps no gap of its own, and a snapshot may start on any cycle after the previous packet.

Snapshot
~~~~~~~~

In beat k of a snapshot, lane j carries element 4j+k. The I sample is in the low byte of the lane and the Q sample in the high byte, both 8-bit two's complement::

   s_axis_tdata[16j+7 : 16j]    I of element 4j+k
   s_axis_tdata[16j+15: 16j+8]  Q of element 4j+k

Steering weights
~~~~~~~~~~~~~~~~

Lane j carries the weights of elements 4j to 4j+3. Each element has a 48-bit weight word sent over three beats, low half-word first. Beats 3m, 3m+1 and 3m+2 carry the word of element 4j+m.

.. list-table::
   :header-rows: 1

   * - word bits
     - field
   * - 11:0
     - beam 0 weight, I
   * - 23:12
     - beam 0 weight, Q
   * - 35:24
     - beam 1 weight, I
   * - 47:36
     - beam 1 weight, Q

Each weight is 12-bit two's complement with 11 fractional bits (range -1 to 2047/2048). New weights apply to every snapshot whose first beat comes after the last beat of the weight packet, and to no earlier one. A malformed weight packet cancels a weight packet that is waiting to apply. The weights are not reset, so you must send a weight packet after every reset before you use the beams.

Command and request words
~~~~~~~~~~~~~~~~~~~~~~~~~

A calibration command or readback request is a 64-bit word W sent 16 bits a beat, low half-word first, in lane 3. The other lanes are ignored; sending the same word in every lane is customary.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - opcode W[7:0]
     - command
     - operands
   * - 0x01
     - set tone
     - W[31:16] tone amplitude I, W[47:32] tone amplitude Q, each a sign-extended 10-bit value in the units of the band output (half a sample LSB), saturated to -511 to 511. The reference phase restarts (see `Tone reference`_).
   * - 0x02
     - set parameter
     - W[15:8] parameter index, W[47:16] 32-bit value (see `Calibration parameters`_). Takes effect at the next pass.
   * - 0x03
     - start calibration
     - W[31:16] number of passes, 0 for passes until a stop command
   * - 0x04
     - stop calibration
     - none; the pass in progress finishes and commits
   * - 0x05
     - clear status
     - none; all status counters go to 0
   * - 0x06
     - reset covariance
     - none; every row's P is set to delta times the identity once no pass is running. Coefficients are kept.

An unknown opcode is counted as a malformed packet.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - target W[7:0]
     - readback
     - words
     - operand
   * - 0x00
     - coefficient row
     - 5
     - W[12:8] row (element) 0 to 31
   * - 0x01
     - snapshot slot
     - 8
     - W[14:8] slot 0 to 127
   * - 0x02
     - calibration errors
     - 16
     - none
   * - 0x03
     - status
     - 4
     - none

An unknown target is counted as a malformed packet and gets no response.

Output transfers
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``m_axis_tuser``
     - transfer
   * - 0
     - beam transfer
   * - 2
     - beam transfer, the first computed with newly committed band coefficients
   * - 1
     - readback word
   * - 3
     - last readback word of a response

A beam transfer holds, from bit 0 upwards, beam 0 I, beam 0 Q, beam 1 I and beam 1 Q, 16-bit two's complement each. It leaves the pins exactly 20 cycles after the first beat of its snapshot was at the pins. Discarded snapshots give no transfer. Beam transfers therefore come at most once every four cycles, and readback words use the cycles between them.

Readback words
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - response
     - word i
   * - coefficient row r
     - tap i (offset i-2 from element r): bits 15:0 I, bits 31:16 Q of the 16-bit master coefficient (two's complement, 14 fractional bits, 1.0 = 16384), bits 63:32 zero
   * - snapshot slot p
     - bits 64(i mod 2)+63 to 64(i mod 2) of beat i/2 of the snapshot captured in slot p, as it arrived on ``s_axis_tdata``
   * - calibration errors
     - elements 2i (bits 21:0) and 2i+1 (bits 53:32) of the error buffer, each {Q[10:0], I[10:0]}; other bits zero
   * - status
     - see `Status words`_

One request is served at a time. A request that arrives before the last word of the previous response has left the pins is ignored and counted as malformed. A request is served as soon as no calibration pass is running. A request that arrives during a pass waits until the pass has ended, so a coefficient row read during its update returns the values after the update. The next pass does not start until the last word of the response has left the pins.

Status words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - ``passes_completed``, wraps
   * - 0
     - 63:32
     - ``accepted_snapshots``, wraps
   * - 1
     - 15:0
     - ``discarded_snapshots``, saturates
   * - 1
     - 31:16
     - ``malformed_packets``, saturates
   * - 1
     - 47:32
     - ``quiet_rows``, rows skipped for a small x^H x, saturates
   * - 1
     - 63:48
     - ``reset_rows``, rows whose P was reset by the denominator guard, saturates
   * - 2
     - 15:0
     - ``held_rows``, rows updated without the division by lambda, saturates
   * - 2
     - 16
     - calibration running
   * - 2
     - 63:17
     - zero
   * - 3
     - 15:0
     - ``last_pass_cycles``, cycles from the first beat of the last pass's snapshot to the first beat that carried its commit
   * - 3
     - 63:16
     - zero

Counters are read in the cycle in which the response starts. Reset and the clear status command set every counter to 0.

Tone reference
--------------

The calibration tone is injected at a quarter of the element sample rate, so its reference is the programmed complex amplitude A rotated by j every four cycles. Phase 0 starts in the cycle after the last beat of the set tone command is at the pins and lasts four cycles. The phase then advances every four cycles whether or not beats are valid. A snapshot takes the phase that holds when its first beat is at the pins. In phase p the reference is A times j to the power p. After reset A is 0 and the phase counts from the end of reset.

Calibration parameters
----------------------

The parameter formats and reset values are given in the calibration engine section of the plan. The indices are: 0 lambda, 1 inverse of lambda, 2 delta, 3 quiet threshold, 4 P diagonal bound.

Reset and ready time
--------------------

Hold ``rst_n`` low for at least 8 cycles. A shorter pulse may leave part of the block out of reset. While reset acts, ingress beats are dropped and ``m_axis_tvalid`` is low from the fourth cycle after ``rst_n`` is first sampled low.

After ``rst_n`` is first sampled high at cycle E, the block initialises its calibration state (P = delta I in every row, the identity band in the master coefficients and in every tile, then a commit). It is ready at cycle E+300. A packet is accepted only if its first beat is at the pins at cycle E+300 or later. A packet that is in progress at the ready time is dropped to its end, and a stream that has been idle is between packets. The block follows ``tlast`` from the end of reset, so the first packet after the ready time is always seen whole. The steering weights are undefined after reset until the first weight packet.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - beam transfer and readback word due in the same cycle
     - the beam transfer goes first; the readback word waits for the next cycle without a beam transfer
   * - weight packet and coefficient commit on the same snapshot
     - both apply to that snapshot
   * - calibration command during a pass
     - set parameter takes effect at the next pass; stop lets the pass finish and commit; reset covariance waits for the end of the pass; set tone takes effect at once, so the pass in progress keeps the errors it captured
   * - readback during a pass
     - served after the pass, with the updated values
   * - readback during a response
     - ignored, counted as malformed
   * - reset during a pass or a response
     - the pass and the response are abandoned; the block initialises again
