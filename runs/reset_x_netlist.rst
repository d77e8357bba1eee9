Reset simulation of the netlists
================================

The four-state reset simulation (tests/reset_x) checks that no control output of the top, of a tile or of the RLS engine, and no register of the pass control that the RTL resets, is unknown from 4 to 320 cycles after a reset of 8 cycles from an unknown state. Release 1.1 runs it on the patched RTL and on the ECO's final netlist, so its patch eco/reset_x_netlist.patch gives tests/reset_x/run.sh a netlist mode. The mode is selected by ``RESET_X_NETLIST`` (the netlist of ``rxbf``) and ``RESET_X_TILE_NETLIST`` (the netlist of ``rxbf_tile``), and it builds the simulation from the two netlists, the ASAP7 cell models and the SRAM models in sim/ instead of rtl/.

Running it
----------

The patch is applied by ``make eco-source``, and you run both modes from the root of the patched sources::

   make eco-source
   cd build/eco/src
   bash tests/reset_x/run.sh 8
   RESET_X_NETLIST=../../flow/rxbf_eco/results/asap7/rxbf/base/6_final.v \
   RESET_X_TILE_NETLIST=../../flow/rxbf_tile/results/asap7/rxbf_tile/base/6_final.v \
   bash tests/reset_x/run.sh 8

The netlist mode writes to ``build/reset_x_netlist/`` (``RESET_X_WORK`` changes it) and ends, like the RTL mode, with ``reset_x: PASS`` or ``reset_x: FAIL`` and a non-zero exit status for every failure. A missing netlist, a cell without a model, an engine output or a pass control register that cannot be found, a build error and a time-out of 1,200 s in the build or the simulation all fail.

How the netlist is simulated
----------------------------

Before the build, tests/reset_x/prepare_netlist.py lists every master in the two netlists and fails on any that has no model. The platform ships RVT models only (five families and the physical-only cells), so the LVT and SLVT masters get a copy of the same models with the cell names renamed, written to the work folder. The build elaborates from the testbench alone (``iverilog -s reset_x_tb``), which cuts it from 53 s to 16 s on the synthesized netlists because the unused cell models are no longer roots. The testbench holds ``scan_en`` and every ``scan_in`` bit at 0, as in the RTL run.

The testbench judges the same outputs as on the RTL: ``m_axis_tvalid``, ``m_axis_tuser``, ``psum_valid`` and ``cal_valid`` of the eight tiles (ports of ``rxbf_tile``), the engine outputs and the registers of the pass control (instance ``pass_control`` of top_pass_control) that the RTL resets. The flattened top only keeps the last two groups as register and net names, so the script finds them as follows.

.. list-table::
   :header-rows: 1

   * - judged signal
     - taken from
   * - ``coef_valid``, ``commit_request``, ``pass_done``, ``calibration_running``
     - the register ``rls_engine.NAME$...``, its ``QN`` inverted
   * - ``engine_idle``
     - the net ``engine_idle``, or else the ``D`` pin of ``pass_control.engine_idle_sampled``
   * - ``init_done``
     - not judged, because it has no load in ``rxbf`` and synthesis removes its register
   * - ``pass_active``, ``commit_pending``, ``lone_commit``, ``pass_start``, ``pass_candidate``, ``pass_timing``
     - the register ``pass_control.NAME$...``, its ``QN`` inverted
   * - ``commit_delay[3:0]``, ``pass_count[6:0]``, ``pass_cycles[15:0]``
     - the register ``pass_control.NAME[BIT]$...`` of each bit, its ``QN`` inverted
   * - ``running_sampled``, ``engine_idle_sampled``, ``pass_slot``
     - not judged in either mode, because the RTL does not reset them

The pass control bits are printed after ``pass`` in the order of the table (33 bits, ``pass_cycles[0]`` last). ``running_sampled`` and ``engine_idle_sampled`` copy ``calibration_running`` and ``engine_idle`` in every cycle, so they are known one cycle after two judged engine outputs. ``pass_slot`` is loaded only when a pass begins and stays unknown until the first pass, which never comes within the 320 cycles. Every bit of the judged pass control registers must be found in the top netlist, and the netlist mode fails on a bit that synthesis removed or renamed. None of the netlists below lacks one.

On a netlist the outputs are sampled at the falling edge before each rising edge, which holds the values that the RTL run sees at that rising edge. Gate outputs change in the time step of the rising edge, in an order against the testbench that Icarus does not define.

Results
-------

Runs were made on sources patched by ``make eco-source`` with ``ECO_SRC`` set to a work folder, one thread each and at most two at a time, on the machine shared with the release build (load average near 15). The netlists were read from copies of the build results, checked equal to them after the runs. Peak memory is that of the Icarus build, and the simulation itself peaks at 1.0 to 1.8 GB. The cell counts are flattened (eight tiles) and leave out the five SRAMs. With the pass control judged:

.. list-table::
   :header-rows: 1

   * - top netlist
     - tile netlist
     - cells
     - build
     - total
     - peak memory
     - result
   * - ECO 6_final.v
     - 6_final.v
     - 328,865
     - 22 s
     - 56 s
     - 3.9 GB
     - PASS
   * - 6_final.v
     - 6_final.v
     - 328,830
     - 22 s
     - 59 s
     - 3.9 GB
     - PASS
   * - ECO 1_2_yosys.v (patched RTL)
     - 6_final.v
     - 320,143
     - 24 s
     - 58 s
     - 3.7 GB
     - PASS
   * - 1_2_yosys.v
     - 1_2_yosys.v
     - 261,577
     - 16 s
     - 36 s
     - 2.7 GB
     - PASS

These took 2 to 14 s longer than the earlier runs of the same pairs, which lies within the spread that the load of the release build gave before. The RTL mode takes about 1 s:

.. list-table::
   :header-rows: 1

   * - sources
     - reset cycles
     - result
   * - released
     - 8
     - PASS
   * - released
     - 0
     - FAIL, 316 cycles
   * - patched
     - 8
     - PASS
   * - patched
     - 0
     - FAIL, 316 cycles
   * - patched
     - 3
     - PASS

The following runs were made before the pass control was judged and were not repeated. Their netlists were written from the release build's databases through ``write_verilog``, outside the repository, and the three tops after the clock tree were run with ``RESET_X_RENAME_NETS=1`` (see below).

.. list-table::
   :header-rows: 1

   * - top netlist
     - tile netlist
     - cells
     - build
     - total
     - peak memory
     - result
   * - 1_2_yosys.v
     - 6_final.v
     - 320,033
     - 20 s
     - 49 s
     - 3.7 GB
     - PASS
   * - placed (3_place.odb written out)
     - after global route (5_1_grt.odb written out)
     - 320,934 and 23,704 taps
     - 23 s
     - 55 s
     - 3.9 GB
     - PASS
   * - after the clock tree (4_cts.odb written out)
     - 6_final.v
     - 327,184 and 13,992 taps
     - 21 s
     - 52 s
     - 3.9 GB
     - PASS
   * - after global route (5_1_grt.odb written out)
     - 6_final.v
     - 328,694 and 13,992 taps
     - 21 s
     - 52 s
     - 3.9 GB
     - PASS
   * - routed and filled (5_3_fillcell.odb written out)
     - 6_final.v
     - 328,715 and 263,446 fill and taps
     - 23 s
     - 55 s
     - 4.4 GB
     - PASS

The ECO's final netlist behaves as the RTL does with other reset lengths. With ``rst_n`` never asserted (``run.sh 0``) every judged bit is unknown and the check reads ``reset_x: FAIL, 316 cycles with an unknown control output`` after 68 s, and with 3 cycles it passes in 58 s. The release's final and synthesized netlists gave the same verdict with 0 cycles and passed with 3 cycles before the pass control was judged. The ECO's synthesized top comes from the ECO's synthesis of the patched sources and has 110 cells more than the release's top, and the ECO's final top has 35 more than the release's final top.

Seen to fail
------------

tests/cases/reset_x_netlist/run.sh copies a netlist with the D pin of one register connected to the register's own output, so the register never takes its reset, runs the check on the copy and passes only if the check fails with unknown outputs. With the default register ``rls_engine.coef_valid`` in the ECO's 6_final.v:

.. code-block:: text

   cut_reset: rls_engine.coef_valid$_SDFF_PN0_ in .../eco_6_final.v: D from _00615_ (its own output) instead of _09122_, written to build/reset_x_netlist_bad/rxbf.v
   reset_x: unknown control output 4 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine xx000 pass 000000000000000000000000000000000
   reset_x: unknown control output 5 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine xx000 pass 000000000x00000000000000000000000
   reset_x: FAIL, 316 cycles with an unknown control output
   reset_x_netlist bad case: PASS (the check failed with the reset of rls_engine.coef_valid cut)

The engine bits are ``coef_valid``, ``commit_request``, ``pass_done``, ``engine_idle`` and ``calibration_running``, so the cut register and the ``commit_request`` register that it feeds are unknown, and one cycle later the unknown enters the pass control's ``commit_delay``. The uncut bits read 0, their reset value, which shows that the probes read each register with the right polarity. With the earlier testbench the same cut failed in the same way in the release's final, synthesized and placed tops, and the tile's ``cal_valid`` register cut in the tile's 6_final.v made ``cal`` read ``xxxxxxxx`` in every tile. Judging more bits cannot turn these failures into passes. The case takes 61 s on the final netlists.

A cut in the pass control is now caught as well. Before, the check passed on the ECO's synthesized top with ``pass_control.pass_active`` or ``pass_control.pass_timing`` cut, and on the ECO's final top and the RTL with ``pass_active`` cut, because neither register reaches a judged output within the 320 cycles while no snapshot arrives. With ``pass_control.pass_active`` cut in the ECO's 6_final.v:

.. code-block:: text

   cut_reset: pass_control.pass_active$_SDFFE_PN0P_ in .../eco_6_final.v: D from _00733_ (its own output) instead of eco_net_57, written to build/reset_x_netlist_bad/rxbf.v
   reset_x: unknown control output 4 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine 00000 pass x00000000x00000000000000000000000
   reset_x: unknown control output 8 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine 00000 pass xxx000xxxx00000000000000000000000
   reset_x: FAIL, 316 cycles with an unknown control output
   reset_x_netlist bad case: PASS (the check failed with the reset of pass_control.pass_active cut)

In the gates the unknown ``pass_active`` selects the input of the delay line, so ``commit_delay`` fills with unknowns and then ``commit_pending`` and ``lone_commit`` follow. The same cut gives the same lines in the release's 6_final.v and in the ECO's 1_2_yosys.v. With ``pass_control.pass_timing`` cut in the ECO's 1_2_yosys.v, the unknown enable of the cycle counter spreads through ``pass_cycles`` from bit 0 up:

.. code-block:: text

   reset_x: unknown control output 4 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine 00000 pass 00000x00000000000000000000000000x
   reset_x: unknown control output 8 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine 00000 pass 00000x0000000000000000000000xxxxx
   reset_x_netlist bad case: PASS (the check failed with the reset of pass_control.pass_timing cut)

Each of these cases took 54 to 62 s.

On the RTL the case is run with ``rtl`` in place of the netlists. It deletes the register's assignment in the reset branch of a copy of the module and runs the RTL mode on the copy. Only the cut register stays unknown, because the RTL's conditional operator gives 0 when both of its inputs are 0. The released and the patched sources give the same lines in about 1 s:

.. code-block:: text

   cut_reset: pass_control.pass_active in rtl/top_pass_control.v: reset assignment 'pass_active    <= 1'b0;' deleted, written to build/reset_x_rtl_bad/source/rtl/top_pass_control.v
   reset_x: unknown control output 4 cycles after reset: tvalid 0 tuser 00 psum 00000000 cal 00000000 engine 000000 pass x00000000000000000000000000000000
   reset_x: FAIL, 316 cycles with an unknown control output
   reset_x_netlist bad case: PASS (the check failed with the reset of pass_control.pass_active cut in the RTL)

``pass_control.pass_timing`` fails in the same way (``pass 00000x000000000000000000000000000``). With the testbench before this change, the same copy with ``pass_active`` cut gave ``reset_x: PASS, no control output unknown from 4 to 320 cycles after reset``. A register that loads a known value in every cycle recovers once the reset is released, so the RTL case with ``rls_engine.coef_valid`` ends with ``reset_x_netlist bad case: FAIL (the check passed with the reset of rls_engine.coef_valid cut in the RTL)``, as it should.

A judged register that is missing from the netlist stops the netlist mode before the build. With the instance of ``pass_control.pass_count[3]`` renamed in a copy of the ECO's 6_final.v:

.. code-block:: text

   reset_x: FAIL, pass control register pass_control.pass_count[3] not found in .../eco_missing.v

Nets named as instances at the top
----------------------------------

The top after the clock tree did not build at first:

.. code-block:: text

   top_4_cts.v:176326: error: 'clkbalance_1_capture_error_banks_0__bank_gate_icg_1' has already been declared in this scope.
   top_4_cts.v:43179:      : It was declared here as a net.

The clock scripts of the top (``clock_buffer`` in flow/rxbf/clock.tcl, ``pad_pin`` in flow/rxbf/balance.tcl and ``new_split_buffer`` in flow/rxbf/grt_balance.tcl) give each buffer's output net the name of the buffer. OpenDB keeps nets and instances apart, but a Verilog module has one name space for both, and Icarus and Yosys ``read_verilog`` refuse a netlist that uses a name twice (Verilator reads it without a word). The top's final stage renames these nets with the suffix ``_net`` (flow/rxbf/final.tcl), so only netlists written from earlier databases hold them: 135 after the clock tree and 152 after global route. In 5_3_fillcell.odb the 152 are renamed already, and 21 remain on the pads (``clkbalance_r*``) that the route stage's balancing adds after that.

The netlist mode fails on such a netlist and names the first clash, so a final netlist that lost the renaming cannot pass. With ``RESET_X_RENAME_NETS=1`` it renames the nets in a copy in its work folder instead, which gave the runs on the written-out databases above. Only nets are renamed, so the connections and every name that the testbench uses stay as they are.

The ASAP7 models in Icarus
--------------------------

Icarus connects the delayed signals of the models' ``$setuphold`` checks to the pins, so the user-defined primitives see the clock and the data directly, with no delay. A scan flip-flop (``SDFH``) with ``SE`` at 0 and an unknown ``SI`` takes ``D`` and drives its inverse on ``QN``. With ``SE`` unknown its output would be unknown, which is why ``scan_en`` must be held. A clock gate (``ICG``) with an unknown enable gives an unknown clock, and the registers behind it stay unknown until the enable is known. The engine's gate is enabled while its reset is asserted, so this causes no failure. Delay cells (``HB``) are plain buffers, and neither final netlist uses one. The final netlists hold 6,537 scan flip-flops and 8 clock gates in the top and 2,885 and 34 in each tile, of every threshold. Icarus prints a ``sorry`` line for the ``ifnone`` edge paths in the specify block of ``DFFASRHQNx1``, which no netlist uses, and the run hides these lines.

No false failure from X-pessimism was met on any of the netlists.

Capture races at zero delay
---------------------------

With zero delay, every buffer of the clock tree is a step within one time step, and a register whose clock passes more buffers than that of its driver can take the driver's new value at the same edge. In a two-register test this happened with three clock buffers of skew and one data buffer, and with two clock buffers and one inverter. In the tile's final netlist the register clocks pass 8 to 11 stages (a clock gate counted as three), and 8 register pairs joined by one buffer or inverter differ by three. To see whether this moves anything, the runs with the tile's 6_final.v under the synthesized top, the top after the clock tree, the routed top, the top's 6_final.v and the ECO's 6_final.v were repeated with 10 ps on the output of every flip-flop primitive, outside the repository. In each, the values of all 9,422 flip-flops of the top and of tile0 were equal in each of the 320 cycles, and so were the judged outputs, the engine's SRAM ports and the tiles' resets, which also match the RTL run cycle for cycle. A race can only move a known value by a cycle, while the check fails on registers that stay unknown, so the verdict does not depend on it.

Not checked
-----------

The runs before the pass control was judged used a copy of the sources made and patched as ``make eco-source`` does, not the make target itself. The written-out databases were not run again with the pass control judged. The check does not judge ``init_done`` on a netlist, nor ``running_sampled``, ``engine_idle_sampled`` and ``pass_slot`` in either mode, and it has no delays, so it says nothing about timing. The capture race study above was made before the pass control was judged, and the pass control's bits were not compared between the netlists and the RTL cycle by cycle.
