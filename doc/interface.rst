Cianjur-RXBF interface
======================

Cianjur-RXBF has one clock, ``clk`` (941 ps), one reset, ``rst_n``, a 128-bit ingress stream and a 64-bit beam stream, both AXI4-Stream without ``tready``. Every control function is reached in-band. You send steering weights, calibration commands and readback requests as packets on the ingress stream, and readback data comes back on the beam stream between beam transfers. The block has no other register port.

In this document a cycle is a rising edge of ``clk``. A value "at the pins at cycle t" is the value that the block samples, or that you sample, at edge t.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - none
     - clock, 941 ps in functional use
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low, synchronised inside (see `Reset and ready time`_)
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - eight 16-bit lanes, lane j in bits 16j+15 to 16j
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid. There is no ``tready``, so every valid beat is either taken or dropped.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - packet kind, held for every beat of a packet (see `Packet kinds`_)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - beam transfer or readback word, undefined while ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - transfer valid
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - transfer kind (see `Output transfers`_)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, held at 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs, bit i for chain i
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, bit i for chain i

The scan chains are stitched by the flow, so ``scan_out`` is 0 in the RTL and carries the chains only in the netlist.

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

A packet ends with ``tlast`` on its last beat, and its kind is the ``tuser`` of its first beat. A packet that has the wrong number of beats, or whose ``tuser`` changes before its ``tlast``, is malformed. A malformed packet that starts as a snapshot is discarded and counted in ``discarded_snapshots``. Any other malformed packet is counted in ``malformed_packets`` and has no effect, except that a malformed weight packet cancels waiting weights (see `Steering weights`_). Control packets may have idle cycles (``tvalid`` low) between their beats. A snapshot must not, and a snapshot whose four beats are not on consecutive cycles is discarded as a whole.

The link carries eight element samples a cycle, so every control packet takes the place of one or more snapshots. The beamformer needs no gap of its own, and a snapshot may start on any cycle after the previous packet.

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

Each weight is 12-bit two's complement with 11 fractional bits (range -1 to 2047/2048). New weights wait until a complete snapshot takes them. They apply to the first complete snapshot whose first beat comes after the last beat of the weight packet, to every later one and to no earlier one. An incomplete snapshot does not take them, so a malformed weight packet that follows it still cancels the waiting weights. The weights are not reset, so you must send a weight packet after every reset before you use the beams.

Command and request words
~~~~~~~~~~~~~~~~~~~~~~~~~

A calibration command or readback request is a 64-bit word W sent 16 bits a beat, low half-word first, in lane 3. The other lanes are ignored, and sending the same word in every lane is customary. W[63:48] and every operand bit that the tables below do not name are ignored. These include W[15:8] of set tone, start, stop, clear status and reset covariance, W[47:32] of start, W[15:13] of a coefficient row request, W[15] of a snapshot slot request and W[63:8] of the errors and status requests.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - opcode W[7:0]
     - command
     - operands and effect
   * - 0x01
     - set tone
     - W[31:16] tone amplitude I and W[47:32] tone amplitude Q, each 16-bit two's complement in the units of the band output (half a sample LSB) and saturated to -511 to 511. The reference phase restarts (see `Tone reference`_).
   * - 0x02
     - set parameter
     - W[15:8] parameter index and W[47:16] value (see `Calibration parameters`_). The value is used from the next pass or covariance reset that starts.
   * - 0x03
     - start calibration
     - W[31:16] number of passes, or 0 for passes until a stop command. A start during a pass replaces the count, and the pass in progress counts as the first of the new passes. A start also cancels a stop that waits for the pass in progress. An abandoned pass does not use up the count.
   * - 0x04
     - stop calibration
     - none. A pass in progress finishes and commits, and no further pass starts.
   * - 0x05
     - clear status
     - none. Every status counter and ``last_pass_cycles`` go to 0.
   * - 0x06
     - reset covariance
     - none. Every row's P is set to delta times the identity once the engine is idle, which takes 240 cycles. The coefficients are kept. Reset covariance commands that wait together, behind a pass or a running reset, run as one reset. A readback response in progress is not interrupted and goes on word for word.

An unknown opcode (0x00 or 0x07 and above) is counted as a malformed packet.

A start or stop calibration command acts on the pass in progress if its last beat is at t_s + 2,739 or earlier, where t_s is the edge of the first beat of the pass snapshot. It then reaches the engine by t_s + 2,743, the edge at which the engine ends the pass. A later command acts after that pass, so a start whose last beat is at t_s + 2,740 loads its count for the passes that follow.

A reset covariance command that reaches the engine while another reset runs starts one cycle after that reset ends, 241 cycles after it started. The engine is idle in that one cycle. A waiting readback request is therefore served, and a snapshot whose first beat is at the edge at which the second reset starts can be judged a pass snapshot. The engine then refuses that pass and the top abandons it, as in the table of `Commands near the start of a pass`_. A reset covariance command that reaches the engine at the edge at which a waiting reset starts joins it: t_s + 2,744 for a reset that waited behind a pass, and 241 cycles after the start of a running reset for one that waited behind that reset. One reset then runs, and the next pass and any readback wait for that one only; a command one edge later waits and runs as a reset of its own.

Calibration parameters
~~~~~~~~~~~~~~~~~~~~~~

The engine keeps the value bits given below and ignores the rest of W[47:16]. An index of 5 or more is ignored and is not counted. The formats, reset values and ranges are given in the Parameters table of the calibration engine section of the plan.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - index W[15:8]
     - parameter
     - value bits
     - format
   * - 0
     - lambda
     - W[40:16]
     - Q24, clamped to 0.5 to 1.0 when a pass starts
   * - 1
     - inverse of lambda
     - W[30:16]
     - Q14
   * - 2
     - delta
     - W[42:16]
     - Q24
   * - 3
     - quiet threshold
     - W[33:16]
     - sample LSB squared, 0 turns the guard off
   * - 4
     - P diagonal bound
     - W[42:16]
     - Q24

Readback targets
~~~~~~~~~~~~~~~~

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

An unknown target (0x04 and above) is counted as a malformed packet and gets no response.

Beam stream
-----------

Output transfers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``m_axis_tuser``
     - transfer
   * - 0
     - beam transfer
   * - 2
     - beam transfer, the first computed with newly committed band coefficients. The commit of the initialisation marks no beam transfer.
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
     - tap i (offset i-2 from element r). Bits 15:0 hold I and bits 31:16 Q of the 16-bit master coefficient (two's complement, 14 fractional bits, 1.0 = 16384), and bits 63:32 are zero.
   * - snapshot slot p
     - bits 64(i mod 2)+63 to 64(i mod 2) of beat i/2 of the snapshot captured in slot p, as it arrived on ``s_axis_tdata``
   * - calibration errors
     - elements 2i (bits 21:0) and 2i+1 (bits 53:32) of the error buffer, each {Q[10:0], I[10:0]}, with the other bits zero
   * - status
     - see `Status words`_

One request is served at a time. A request whose last beat is at the pins at or before the cycle of the last word of the previous response is ignored and counted as malformed. A request is served once no calibration pass or covariance reset is running. A request that arrives during a pass therefore waits until the pass has ended, and a coefficient row read during its update returns the values after the update. The next pass does not start until the last word of the response has left the pins. The exact start and word timing is given in the Calibration section of the plan.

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
     - calibration running. It is set by a start command and cleared by a stop command (at the end of a pass in progress) or at the end of the last pass of a count.
   * - 2
     - 63:17
     - zero
   * - 3
     - 15:0
     - ``last_pass_cycles``, cycles from the first beat of the last pass's snapshot to the first beat that carried its commit, saturates. It is written one cycle after the beat that carries the commit is at the pins.
   * - 3
     - 63:16
     - zero

Every field of the status words, the running bit and ``last_pass_cycles`` included, is copied in the cycle in which the response starts. Reset and the clear status command set every counter and ``last_pass_cycles`` to 0. A snapshot is counted in ``accepted_snapshots`` or ``discarded_snapshots`` 2 cycles after the last beat of its packet, as a malformed packet is counted in ``malformed_packets``. Quiet, reset and held rows are counted while the pass runs, between ``pass_start`` and ``pass_done``, and the cycle in which each row is counted is not specified.

Tone reference
--------------

The calibration tone is injected at a quarter of the element sample rate, so its reference is the programmed complex amplitude A rotated by j every four cycles. Phase 0 starts in the cycle after the last beat of the set tone command is at the pins and lasts four cycles. The phase then advances every four cycles whether or not beats are valid. A snapshot takes the phase that holds when its first beat is at the pins. In phase p the reference is A times j to the power p. After reset A is 0 and the phase counts from the end of reset.

Reset and ready time
--------------------

Hold ``rst_n`` low for at least 8 cycles. A shorter pulse may leave part of the block out of reset. While reset acts, ingress beats are dropped and ``m_axis_tvalid`` is low from the fourth cycle after ``rst_n`` is first sampled low.

After ``rst_n`` is first sampled high at cycle E, the block initialises its calibration state (P = delta I in every row, the identity band in the master coefficients and in every tile, then a commit). It is ready at cycle E+300. A packet is accepted only if its first beat is at the pins at cycle E+300 or later. A packet that is in progress at the ready time is dropped to its end, and a stream that has been idle is between packets. The block follows ``tlast`` from the end of reset, so the first packet after the ready time is always seen whole. The steering weights are undefined after reset until the first weight packet.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one resource, and the bench run that shows it. Runs in ``request_meet`` are cases of the directed bench tests/unit/top/request_meet.sh, which judges each outcome from the readback words at the ports. The pass-start window bench (tests/unit/top/pass_window.sh) is described below, and the other runs are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - case
     - outcome
     - bench run
   * - beam transfer and readback word due in the same cycle on the beam stream
     - The beam transfer goes first and keeps its latency of 20 cycles. The readback unit sees every beam four cycles ahead and issues a word only into a cycle without a beam, so the word waits for the next free cycle and no word is lost.
     - ``readback``, ``calibration``
   * - weight packet ending just before the snapshot that carries a commit
     - The order is free. Weights and band are separate registers in each tile, so that snapshot uses both the new weights and the new band, and its beam transfer is marked (``m_axis_tuser`` = 2). A commit never rides on a weight packet, so a weight packet that takes the cycle in which a commit could ride moves the commit to the next snapshot.
     - ``full_scale``
   * - stop calibration during a pass
     - The pass finishes, commits and is counted, and no further pass starts.
     - ``calibration_long``, ``request_meet`` ``stop_end``
   * - start calibration during a pass
     - The count is replaced, and the pass in progress counts as the first of the new passes.
     - ``request_meet`` ``start``, ``start_end``
   * - set parameter during a pass
     - The value is used from the next pass, except in the window given below.
     - ``request_meet`` ``parameter``
   * - reset covariance during a pass
     - The reset starts when the engine has made the last write of the pass and runs for 240 cycles. The next pass and any readback wait for it, so a readback starts 237 cycles later than after a pass without the reset, which already waits 3 cycles for the commit.
     - ``request_meet`` ``covariance``
   * - reset covariance during a coefficient row response
     - The response goes on word for word and returns the row's master coefficients, which the reset keeps.
     - ``request_meet`` ``row_covariance``
   * - stop calibration or reset covariance near the first beat of a pass snapshot
     - The pass runs, never begins or is abandoned, by the offset of the command (see `Commands near the start of a pass`_). The block goes on serving readback requests and starting passes.
     - ``readback``, pass-start window bench
   * - set tone during a pass
     - The new amplitude and phase apply at once to later snapshots, so the next pass snapshot takes its phase from the command. The pass in progress keeps the errors it captured.
     - ``request_meet`` ``tone``
   * - clear status during a pass
     - The counters go to 0 at once, including the rows that the pass has counted so far. The pass is counted when it ends.
     - ``request_meet`` ``clear``
   * - coefficient row readback during the update of that row
     - The request waits for the end of the pass and returns the row after the update. Because the commit rides on the next snapshot, the response can leave the pins before the marked beam transfer.
     - ``calibration``
   * - readback request during a response
     - ignored and counted as malformed
     - ``readback``, ``gaps``
   * - clear status and a counted event in the same cycle
     - The clear wins and the event is not counted. This happens to a malformed packet whose last beat is 2 cycles after the last beat of the clear status command, and to a pass whose snapshot's first beat is 2,741 cycles before that last beat.
     - ``request_meet`` ``clear_event``
   * - reset during a pass or a response
     - The pass and the response are abandoned, and the block initialises again.
     - ``reset``, ``request_meet`` ``reset_errors``

Commands near the start of a pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top decides a pass at the first beat of its snapshot, at edge t_s, but the engine takes the pass only at edge t_s + 20, and only if calibration is running and the engine is idle at that edge. A stop calibration or reset covariance command reaches the engine 4 cycles after its last beat. If it reaches the engine between those two edges, the engine refuses the pass, and the top abandons the pass at edge t_s + 20 as well. The pass then ends without a commit, and the block goes on serving readback requests and starting passes. You can send either command at any time.

The table gives the outcome by the offset d = t_c - t_s, where t_c is the edge of the command's last beat. A command cannot overlap the four beats of the snapshot, so offsets 0 to 6 cannot occur, and commands outside the range of the table are the cases of stopping or resetting between passes and during a pass. p is the pass counter when the snapshot arrives. It counts the passes begun since reset, abandoned ones included, and selects slot p mod 128. T_b is the readback start of the cycle rules in the Calibration section of the plan, where T_r is the edge of the request's last beat, and word 0 of the response is at the pins at the first edge at or after T_b + 8 that carries no beam transfer. The next pass starts on the first complete snapshot whose first beat is at the given edge or later, once no readback response is pending.

.. list-table::
   :header-rows: 1
   :widths: 12 11 25 18 15 19

   * - command
     - offset d
     - the pass
     - slot and pass counter
     - readback start T_b
     - next pass
   * - stop calibration
     - -8 to -5
     - dropped: calibration has stopped when the snapshot is judged, so the pass never begins
     - slot p unchanged, counter stays p
     - T_r + 4
     - from 5 cycles after the last beat of a new start calibration command, in slot p
   * - stop calibration
     - -4 to -1, 7 to 15
     - abandoned at t_s + 20, not counted in ``passes_completed``
     - slot p and the error buffer hold the snapshot and its errors, counter p + 1
     - the later of T_r + 4 and t_s + 20
     - from 5 cycles after the last beat of a new start calibration command, in slot p + 1
   * - stop calibration
     - 16 to 20
     - runs, commits and is counted, and calibration stops when it ends
     - slot p holds the snapshot, counter p + 1
     - the later of T_r + 4 and t_s + 2,748
     - from 5 cycles after the last beat of a new start calibration command, in slot p + 1
   * - reset covariance
     - -8 to -5
     - dropped: the reset is running when the snapshot is judged, so the pass never begins
     - slot p unchanged, counter stays p
     - the later of T_r + 4 and t_c + 245
     - t_c + 245, in slot p
   * - reset covariance
     - -4 to -1, 7 to 15
     - abandoned at t_s + 20, not counted, while the reset runs from t_c + 4
     - slot p and the error buffer hold the snapshot and its errors, counter p + 1
     - the later of T_r + 4 and t_c + 245
     - t_c + 245, in slot p + 1
   * - reset covariance
     - 16 to 20
     - runs, commits and is counted, and the reset starts after its last write
     - slot p holds the snapshot, counter p + 1
     - the later of T_r + 4 and t_s + 2,985
     - t_s + 2,985, in slot p + 1

An abandoned pass leaves P and the coefficients as they were. It has no commit, so no beam transfer is marked for it, and ``last_pass_cycles`` keeps the figure of the last committed pass. Beam transfers are not affected, and every complete snapshot still gives its transfer 20 cycles after its first beat.

The pass-start window bench measures these figures on the RTL. It places each command at every offset from -8 to 20, reads the status and both slots, restarts calibration where it stopped and checks that the next pass starts and is counted. The earliest next pass after a reset was found with trains of back-to-back snapshots. The bench run ``readback`` abandons a pass with a stop calibration command at offset 15 and reads its slot, the errors and the status.

A set parameter command in the same window is not held back. If its last beat is at most 15 cycles after the first beat of a pass snapshot, the new value is already used by that pass.

Behaviour of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^

This paragraph applies to release 1.0 only. In release 1.0 the top does not abandon a pass that the engine refuses. It waits for a pass end that never comes, so the block never serves another readback request and never starts another pass until it is reset (design review, row R32). With release 1.0, while calibration runs, no snapshot may therefore have its first beat from 15 cycles before to 4 cycles after the last beat of a stop calibration or reset covariance command. You meet this rule if you leave 9 cycles without snapshot beats before the command and 4 after it. Only the abandoned rows of the table (offsets -4 to -1 and 7 to 15) lock release 1.0, and the other rows hold for it as given. To end a run of passes without a stop command, you can give the number of passes in the start command instead.
