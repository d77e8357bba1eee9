--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -235,6 +235,27 @@
     run.read_status()
     for _ in range(4):
         run.tone_snapshot(array)
+
+    # a stop between the pass snapshot and its pass start abandons the pass
+    run.command(start_calibration(0))
+    run.idle(4)
+    run.tone_snapshot(array)
+    run.request(read_slot(2))
+    run.idle(4)
+    run.command(STOP_CALIBRATION)
+    run.idle_while(lambda: not run.response_done())
+    run.read(READ_ERRORS, padding=2)
+    run.read_status()
+
+    # the next pass takes the next slot
+    run.command(start_calibration(1))
+    run.idle(4)
+    run.stream_pass(4, array)
+    run.stream_pass_done(array)
+    for _ in range(4):
+        run.tone_snapshot(array)
+    run.read(read_slot(3), padding=2)
+    run.read_status()
     run.idle(24)
     return run
 
--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -573,7 +573,8 @@
     period_ps = int'(period_ns * 1000.0);
     low_ns  = (period_ps / 2) / 1000.0;
     high_ns = (period_ps - period_ps / 2) / 1000.0;
-    case_folder = {"tests/cases/", test_name};
+    // the patched vectors, named from the repository root where sign-off runs the bench
+    case_folder = {"build/eco/src/tests/cases/", test_name};
 
     load_vectors();
     check_vectors();
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,7 +20,7 @@
    * - ``workload``
      - Back-to-back random snapshots with two weight packets, every beam checked. It gives the throughput of eight element samples a cycle and the switching activity for power.
    * - ``readback``
-     - Two calibration passes, then every readback target (rows 0, 16, 17 and 31, slots 0 and 1, errors, status) while back-to-back beams take their cycles, a request during a response, and responses on an idle stream.
+     - Two calibration passes, then every readback target (rows 0, 16, 17 and 31, slots 0 and 1, errors, status) while back-to-back beams take their cycles, a request during a response, and responses on an idle stream. It ends with a stop calibration command 15 cycles after the first beat of a pass snapshot, which abandons that pass, a read of its slot, the errors and the status, and one more pass, which takes the next slot.
    * - ``gaps``
      - Weight and control packets with idle cycles between beats, snapshots with ``tvalid`` gaps, every malformed shape of every packet kind, a malformed weight packet that cancels a waiting one, unknown opcode and target, and status reads around a clear status command.
    * - ``full_scale``
@@ -144,6 +144,6 @@
 - The tone amplitude is the low 10 bits of each 16-bit field, with -512 saturated to -511.
 - A start command with a pass count clears ``calibration running`` when the last pass starts. Status reads come after that pass ends, where every reading agrees.
 - A covariance reset takes 240 cycles. Runs send it only while no calibration runs and leave 400 idle cycles before the next start.
-- Parameter writes, stop calibration and covariance reset commands never reach the engine between a pass snapshot and its pass start.
+- Parameter writes never reach the engine between a pass snapshot and its pass start.
 - Clear status does not reset the pass counter that selects the snapshot slot.
 - ``last_pass_cycles`` is written at the commit-carrying beat, and saturates at 65535.
--- a/tests/cases/readback/counts.hex
+++ b/tests/cases/readback/counts.hex
@@ -1,9 +1,9 @@
-000002a9
-0000059b
+0000039b
+0000084f
 00000001
-00000050
-0000059b
-00001865
+00000078
+0000084f
+00002429
 00000000
 00000abc
-00000002
+00000003
--- a/tests/cases/readback/stim.hex
+++ b/tests/cases/readback/stim.hex
@@ -678,4 +678,246 @@
 0000000100000018d40bd309d20cd308d40bd10cd20ad50c
 0000000100000018d80dcf0dcf0cd30ad20dd60ad40bd40b
 000000010000001cdc0dd10ad20cd709d60dd60ad50dd40d
-000000180000001000000000000000000000000000000000
+000000010000001a00030003000300030003000300030003
+000000020000001a00000000000000000000000000000000
+000000010000001e00000000000000000000000000000000
+000000040000001000000000000000000000000000000000
+0000000100000018f8d5f7d6f7d4f6d5f4d5f7d1f3d1f6da
+0000000100000018f7d6f4d7f6d1f6d4f9d6f1d6f8d3f5d7
+0000000100000018f5d8f6d4f3d3f6d5f6d5f6d8f3d3f4d6
+000000010000001cf1dbf5d5f4d3f6d5f7d5f4d7f5cff7d3
+000000010000001b02010201020102010201020102010201
+000000020000001b00000000000000000000000000000000
+000000010000001f00000000000000000000000000000000
+000000040000001000000000000000000000000000000000
+000000010000001a00040004000400040004000400040004
+000000020000001a00000000000000000000000000000000
+000000010000001e00000000000000000000000000000000
+000000160000001000000000000000000000000000000000
+000000010000001b00020002000200020002000200020002
+000000020000001b00000000000000000000000000000000
+000000010000001f00000000000000000000000000000000
+000000350000001000000000000000000000000000000000
+000000010000001b00030003000300030003000300030003
+000000020000001b00000000000000000000000000000000
+000000010000001f00000000000000000000000000000000
+000000270000001000000000000000000000000000000000
+000000010000001a00030003000300030003000300030003
+000000010000001a00010001000100010001000100010001
+000000010000001a00000000000000000000000000000000
+000000010000001e00000000000000000000000000000000
+000000040000001000000000000000000000000000000000
+0000000100000018f6d2f3d4f3d7f8d6f7d7f6d6f5d6f7dc
+0000000100000018f7d6f8d4f7d4f6d4f4daf3d3f3d3f7d4
+0000000100000018f6d8f4d5f4d4f4d4f4daf8d5f4d2f5d4
+000000010000001cf0dbf4d2f1d3f3d7f4d7f8d7f4d4f4d6
+0000000100000018d60bd409d40fd90bd60ad40fd70ade0b
+0000000100000018d308d50dd30bd40ed50cd60cd10cd606
+0000000100000018d60cd809d20ad30ed50bd70fd210d409
+000000010000001cdc0cd50cd609d40fd30cd70cd312d20a
+00000001000000180a29092d0b2c082c0d2b0c2a0a2a0c27
+00000001000000180928092b0b2c072b0d2d072a0a2d092b
+00000001000000180a2b0b2c092c082e0a2f082f082c0b2d
+000000010000001c08250c2a0a2e0b300a310c2d0a2b0d2c
+00000001000000182ef52ef42af929f42bf42cf42cf926f5
+000000010000001829f42bf42bf72cf62df42ff52af529f9
+000000010000001827f62bf52af52cf429f630f72bf82af9
+000000010000001c28f32bf32ef62df72af62ef328f52af6
+0000000100000018f6d6f3d8f4d2f2d0f4d4f4d3f4d2f3d8
+0000000100000018f9d3f4d7f4d4f5d5f5d5f7d5f4d4f6da
+0000000100000018f7d7f6d9f5d5f7d3f4d3fad5f4d0f4d7
+000000010000001cf2dbf5d8f7d8f7d6f3d5f4d4f4d4f5d1
+0000000100000018d70ed509d30bd307d70ed50bd50ddb09
+0000000100000018d50dd40dd70cd60cd909d209d40ad40a
+0000000100000018d50bd20ad80cd30cd20ad408d70dd709
+000000010000001cdd0dd60ad408d709d408d50bd50bd30c
+00000001000000180d2b0f2c0a29082d0a2c052b0b2d0c22
+00000001000000180c2e0c2a0b2a092c0c2f0a280a2a0b2b
+00000001000000180a2a0a2a0b2b09270c310b2b0b2a0b2b
+000000010000001c0b220a2e0b2c0d2c0b300b2c092b0b2b
+000000010000001832f630f028f429f62af629f52cf824f3
+00000001000000182dfa2bf22ef829f62df728f52cf72af4
+00000001000000182df52bf62df928f631f72df52ef42ff8
+000000010000001c26f329f72ff72bf42bf42df629f32bf6
+0000000100000018f5d3f8d6f6d3f7d1f6d9f4d5f3d8f8da
+0000000100000018f8d1f6d5f6d5f4d7f2d8f7d3f8d4f7d2
+0000000100000018f7d2f6d6f7d4f2d5f1d7f8d2f5d5f6d5
+000000010000001cf5dff4d6f8d7f4d3f6d6f4d8f4d3f1d4
+0000000100000018d60ad509d10dd30bd50bd70bd509d70e
+0000000100000018d50ad208d408d709d70ad20fd60bd608
+0000000100000018d407d30cd40ad509d40ad50fd309d608
+000000010000001cdb0dd509d407d60cd30ad40fd20ad808
+00000001000000180b2b0e2a0b2c0a300e2a0f28092c0821
+0000000100000018092b0a2a092c092c0e2e0b2d0a2c0926
+00000001000000180a2c0a2c0a2b092e0e2f0a2a0a300a2d
+000000010000001c0a25092a0e2a092b0d3009280c2b092a
+00000001000000182ef62ef52cf128f42af829f52bf225f4
+00000001000000182bf72cf32ef62ef32af62ef427f72af4
+000000010000001829f72af52cf82cf32af42cf229f52df4
+000000010000001c22f52cf830f62df329f42df627f42ef3
+0000000100000018f4d3f5d3f4d4fad6f5d7f5d1f6d2f4db
+0000000100000018f4d3f2d2f5d4f8d2f5d6f5d3f7d6f5d3
+0000000100000018f4d4f4d5f7cff7d1f8d8f5d7f3d8f7d5
+000000010000001cf6d9f6d4f5d3f8d3f7d7f5d8f9d5f8d3
+0000000100000018d10cd30ad509d40ad00cd50cd70fd80a
+0000000100000018d10ed40ad50ad809d20bd40cd30bd108
+0000000100000018d40ad00ad609d508d609d70ad50bd20c
+000000010000001cdc0bd10bd10ad40ad70ad70cd108d50a
+00000001000000180d2e0e2e0b290a2a0c2e0b2f0b2b0b21
+00000001000000180a2a0b2d0b2b092b0b2c0e2b0d2e0a2c
+000000010000001807290d2d0a2d092b0b2c092d0b2e0b2c
+000000010000001c0b250a29092d092a062b0b2d0c300c2d
+00000001000000182ef62bf72df52bf529f62cf52cf526f6
+00000001000000182ff52af82df52cf42ef330f72bf829f8
+00000001000000182bf72cf72ef331f52df22ef52cf328f6
+000000010000001c26f32df52cf32cf12cf32df62cf32ef6
+0000000100000018f4d6f5d6f7d5f2d4f3d3f7d5f3d6f5da
+0000000100000018f5d3f8d4f7d5f3d4f4d2f3d1f8d3f7d7
+0000000100000018f9d3f3d5f4d1f3d4f5ccf5d1f5d7f7d3
+000000010000001cf7daf7d6f9d3f4d6f6d0f5d2f7d7f4d5
+0000000100000018d509d608d50ed20bd50ed409d50ede06
+0000000100000018d50bd505d10dd40bd70fd40dd309d606
+0000000100000018d709d608d209d708d40ed50bd507d60b
+000000010000001cdc0bd807d307d709d30cd50bd609d50e
+00000001000000180a2f0d2d0b2c0c2a0b2f082b09290a25
+000000010000001809300b2c0b2c0a2d0d2b082c0b2a092b
+00000001000000180b2d0b2c0b2d0e2e06290f2e092b0e28
+000000010000001c0b24092b0c2d0d2a0c2a072d092b0d2a
+00000001000000182df52cf62af030f228f72ff42af325f4
+00000001000000182df62af42ff430f62df72cf22df329f9
+00000001000000182cf32af52df52cf72df729f52bf32ef5
+000000010000001c24f52cf62df42ef42ef22af72bf42bf7
+0000000100000018f6d4f5d7f3d2f5d9f4d4f6d5f6d6f8db
+0000000100000018f3d2f3d6f5d3f7d4f4d6f3d7f4d2f6d3
+0000000100000018f3d6f4d6f4d3f5d3f7d5f5d8f3d6f4d3
+000000010000001cf4dbf3d5f1d4f7d2f9d7f4d7f3d0f7d9
+0000000100000018d00bd40bd40bd00ed60ed30bd40dda0f
+0000000100000018d608d50cd60dd40dd310d707d50ed70c
+0000000100000018d60bd60cd20bd00fd30cd50ad60ed70a
+000000010000001cdd0dd40ad00cd50dd10ed30bd40cd408
+00000001000000180b2b0c2b0d2f0d2f0d290a2b0f2c0c27
+00000001000000180a2b0b2d0b2c0b2b0f2a07290f2c0a2c
+0000000100000018072c0c2a0b2d0b2d0a2b082e0d2d0d2c
+000000010000001c072a0a2d092b0d2d0b2c0d2a092b0e2d
+00000001000000182af628f32af32af82ff629f52ff528f3
+00000001000000182cf82bf528f62af62ff62af32ef62cf4
+00000001000000182dfa2af62cf82bf82df62bf82af72cf4
+000000010000001c26f82bf52af72df12af42bf829f42cf4
+0000000100000018f7d5f7d3f3d5f3d6f7d3f7d5f8d4f4dd
+0000000100000018f4d8f7d0f7d3f3d5f1d6f6d3f3d4f9d7
+0000000100000018f7d6f6d2f7d4f7d7f5d8f5d4f4d5f5d5
+000000010000001cf5ddf6d2f6d5f9d7f1d5f6d1f5d5f6d8
+0000000100000018d309d70ad409d70ad40dd30cd410da0c
+0000000100000018d406d20bd40ad30ad409d40ad40fd60b
+0000000100000018d50ad20dd30cd409d40bd40bd50cd50a
+000000010000001cdc0dd107d60dd208d60bd707d40ad30c
+0000000100000018082f0d2b082b062b0d2b0a2c0c2c0d26
+000000010000001809310e2d0d2c0a2f0a290b2c082d0c2b
+00000001000000180b2b0c2b0e2f082a0c290b2e0c2d0b2a
+000000010000001c0d230a2d09270a2d0c290c2c0a2d092d
+00000001000000182ef42bf72bf528f52ef82df52df526f5
+00000001000000182ef52af62bf329f028f82df62af329f5
+00000001000000182ff32ff42df62bf42af72ef326f42bf6
+000000010000001c29f32ff729f529f42bf12bf82df42ef7
+0000000100000018f4d4f7d4f2d2f4d3f2d5f3d0f4d3f0dc
+0000000100000018f5d3f8d5f8d4f2d5f3d1f7d4f9d4f4d5
+0000000100000018f5d9f5d5f7d2f5d7f5d1f4d3f5d3f6d3
+000000010000001cf4ddf6d6f4d3f5d7f6d4f6d3f3d2f1d7
+0000000100000018d40ed209d408d609d40ad50ed609dc0d
+0000000100000018d10ad509d30ad708d50cd50ad109d609
+0000000100000018d008d608d20ad60cd20ad30bd10dd60c
+000000010000001cd909d60dd108d50cd60bd60cd30bd70a
+00000001000000180c2e0a2d0a2e092a0b2b0b2f0b2b0c26
+0000000100000018092d0c2e0b2d0b2f0b290a2c0f290b2c
+00000001000000180c2e0a2c092e0a320d29082b0b2c0d2b
+000000010000001c0e26082d0c2c0e320c280a2e092e0d2a
+00000001000000182ef42cf331f42cf52bf62cf629f224f8
+000000010000001827f52bf82bf431f730f82cf42bf629f5
+000000010000001829f730f829f62ff52ef82af62bf62af5
+000000010000001c26f32cf729f52ff32afa2cf72ef32bf7
+0000000100000018f6d6f2d7f5d4f3d5f3d3f4d3f6d6f6db
+0000000100000018f3d5f6d9f6d5f3d5f8d5f3d3f3d6f4d7
+0000000100000018f1d6f3d5f4d9f6d4f4d4f4d4f8d5f4d6
+000000010000001cf1dbf5d4f7d5f6d3f4d6f4d8f2d1f5d4
+100000140000800000000000000000000000000000000000
+0000000100000018d40ad40ed70dd10cd30cd408d30ad90c
+0000000100000018d20ad20fd60cd20ad40ad509d50cd30b
+0000000100000018d70ad00dd50bd409d70ed80ad00ad20d
+000000010000001cd70cd40dd507d40ad20cd30fd00ad311
+0000000100000018092b0b2d052c0c2d0c2d0b2f0e2a0a23
+00000001000000180d290c2b072e0a2e072f0d310a2b0a28
+00000001000000180a2a092d0c2e082b092b082d0a2c082a
+000000010000001c0f26092c0b2c072c0b2c092e0f2d092b
+000000010000001828f329f92bf829f62af92df42bf826f3
+00000001000000182bf62af52af72bf729f42cf62efa2ff8
+00000001000000182ff830f22df52df52af82af42bf32bf7
+000000010000001c29f62df42df72bf52bf92af32df32af9
+0000000100000018f9d6f5d6f3d2f5d6f6d3fad7f6d2f4d8
+0000000100000018f9d6f5d9f5d5f2d8f4cffbd7f6d3f4d6
+0000000100000018f3d6f8d2f3d5f2d5f6d0f7d7f5d4f7d6
+000000010000001cf1daf7d6f5d7f4d2f8d3f4d5f5d1f7d7
+0000000100000018d309d40bd50cd20cd70bd40ed20cdb0b
+0000000100000018d50ad70cd80cd108d80ad70cd20dd70b
+0000000100000018d40bd60cd30ad209d70bd60dd20ed40c
+000000010000001cdc0ad60ed10cd50bd20bd70ad50ad60b
+0000000100000018092d092d092d0e2f092d0c2b072b0c28
+00000001000000180d2c0a2a0827092c0e2e082c0b2b0d2b
+00000001000000180a2c092a0a2b0c2e0d2d0a2d0d2b092b
+000000010000001c0d25082a092c0b2c0d2c0c2b0c2c092f
+00000001000000182bf630f22bf92df72bf52ff52cf624f6
+00000001000000182df92af72cf62af72cf52ff62bf62af8
+000000010000001829f52af62ef42bf52bf32ef830f52ef7
+000000010000001c23f62df62ef428f62cf52df22ef42af5
+0000000100000018fad0f2d5fad5f3d7f5d1f0d7f9d2f3db
+0000000100000018f6d0f2d5f6d5f4d6f9d8f3d6f5d3f6d7
+0000000100000018fad5f5d8f4d3f6d4f4d5f6d4f1d6f8d5
+000000010000001cf5dbf9d5f1d3f7d4f5d5f3d4f6d7f8d4
+0000000100000018d30bd70bd408d508d010cf09d509da0a
+0000000100000018d509d30ed409d509d10dd10bd50ad208
+0000000100000018d607d50cd40cd50cd30bd30ad609d308
+000000010000001cd909d50dd50ad609d20ad20cd30cd409
+00000001000000180e2d0b2d092c0d2b102e0d290c2b0924
+00000001000000180e300b2f0a310d290a33092e092b072b
+00000001000000180c2c0a3007300c280a2b092c0d280e28
+000000010000001c0b270c2f0b2d072b0b2b092c07250c2d
+00000001000000182bf62ff42bf72bf629f52cf52df523f3
+00000001000000182af630ef2ef32bf62ef62df42af526f4
+00000001000000182ef62df42bf427f42bf72af72bf52ef3
+000000010000001c28f42ef22ff32af22ffa2df72bf42df2
+0000000100000018f1d5f5d7f8d6f3d5f8d5f2d3f5d1f3db
+0000000100000018f4d4f7d2f5d5f3d1f7d7f8d7f6d2f6d3
+0000000100000018f7d5f5d5f3d4f7d2f6d8f5d6f5d4f6d4
+000000010000001cf6dbf7daf2d0f7d1f4d5f7d5f8d5f4d4
+0000000100000018d309d609d809d20ad707d109d50dda11
+0000000100000018d60bd610d208d309d509d006d20bd50c
+0000000100000018d60cd30bd30ad40bd507d309d40cd40d
+000000010000001cdd0ad609d50dd507d406d70bd106d60c
+0000000100000018062a0e2e102c0d2d072b092e0b290925
+0000000100000018062b0e2c0e2b0c2d0a2e0a2c0d300929
+00000001000000180730092c0d2c0a2e092c092d0f2c0c28
+000000010000001c0c280d280d2c0b2c0e270a2d0d2e0b2a
+00000001000000182bf62af62ff62df52bf62bf92bf525f6
+000000010000001829f627f129f42cf52af52dfb29f72af5
+000000010000001827f52cf62af72cf82af42cf92cf32af3
+000000010000001c23f22cf42cf42bf52df52cf62cfa2af8
+0000000100000018f9d8f6d4f5d6f8d7f4d2f7d6f6d4f7de
+0000000100000018f7d5f7d3f3d5f6d7f5d5f5d4f3d5f8d6
+0000000100000018f1d6f6d5f4d3f8d1f7d7f5d2f6d2f8d2
+000000010000001cf5d9f5d5f8d5f3d0f4d3f7d2f7d5f4d7
+0000000100000018d30ad208d10ad40ad10bd40ed605dd0a
+0000000100000018d40cd10dd10cd509d70fd40cd908d508
+0000000100000018d510d10acf09d50ad80ed409d50ed709
+000000010000001cd70bd60cd30ad30bd50fd10cd30dd50a
+0000000100000018092d0c280e30082b092a0c2c0a2d0d26
+0000000100000018072b0b2b0c2e0b2d082c0d2b0c2b092c
+0000000100000018092c0c2d092b0a2d0b2a102a0d2e0b2b
+000000010000001c0726082b0c2a0e2f0a2b0f290f2d0932
+000000020000001000000000000000000000000000000000
+000000010000001b03010301030103010301030103010301
+000000020000001b00000000000000000000000000000000
+000000010000001f00000000000000000000000000000000
+0000002d0000001000000000000000000000000000000000
+000000010000001b00030003000300030003000300030003
+000000020000001b00000000000000000000000000000000
+000000010000001f00000000000000000000000000000000
+0000003f0000001000000000000000000000000000000000
--- a/tests/cases/readback/beams.hex
+++ b/tests/cases/readback/beams.hex
@@ -1433,3 +1433,695 @@
 0000185500feb000fa039cff3f
 000018590001260147ff11fc80
 0000185d00013dff10fc6000f8
+000018690000be016cff1cfc73
+000018fb0001100153ff05fc8b
+000018ff00014afef7fc9f010e
+0000190300ff23fed900ad03a4
+0000190700fed600d20385ff2e
+0000190b0000e80159ff32fcb3
+0000190f00016aff12fc7400a9
+0000191300ff10fed600e4039f
+0000191700fedd00f3038cff30
+0000191b000117014afef5fc49
+0000191f000150ff21fc9100e8
+0000192300ff39fed400b3038a
+0000192700fe7900f8038bff25
+0000192b0000fc0170ff54fc8a
+0000192f000143feb5fca000fd
+0000193300ff02fef300d90383
+0000193700fe9600e3039aff24
+0000193b0000d90115ff30fc43
+0000193f00016cff43fc4a00d2
+0000194300fed5fe9700df038c
+0000194700fe940127038eff04
+0000194b00010c0139ff00fc98
+0000194f000172fefffc3700f1
+0000195300ff16fea000e9037e
+0000195700fee101020368ff51
+0000195b0000e10153ff1cfc71
+0000195f00017efee6fc6800e0
+0000196300ff28feab0106038d
+0000196700fe7b01380376fef7
+0000196b00010d0111ff0efc48
+0000196f00010dff2efcb100ee
+0000197300fecffe9b00d40397
+0000197700fe9b00ec037dff61
+0000197b00010d0136fefdfcb1
+0000197f00014afef7fc9f010e
+0000198300ff23fed900ad03a4
+0000198700fed600d20385ff2e
+0000198b0000e80159ff32fcb3
+0000198f00016aff12fc7400a9
+0000199300ff10fed600e4039f
+0000199700fedd00f3038cff30
+0000199b000117014afef5fc49
+0000199f000150ff21fc9100e8
+000019a300ff39fed400b3038a
+000019a700fe7900f8038bff25
+000019ab0000fc0170ff54fc8a
+000019af000143feb5fca000fd
+000019b300ff02fef300d90383
+000019b700fe9600e3039aff24
+000019bb0000d90115ff30fc43
+000019bf00016cff43fc4a00d2
+000019c300fed5fe9700df038c
+000019c700fe940127038eff04
+000019cb00010c0139ff00fc98
+000019cf000172fefffc3700f1
+000019d300ff16fea000e9037e
+000019d700fee101020368ff51
+000019db0000e10153ff1cfc71
+000019df00017efee6fc6800e0
+000019e300ff28feab0106038d
+000019e700fe7b01380376fef7
+000019eb00010d0111ff0efc48
+000019ef00010dff2efcb100ee
+000019f300fecffe9b00d40397
+000019f700fe9b00ec037dff61
+000019fb00010d0136fefdfcb1
+000019ff00014afef7fc9f010e
+00001a0300ff23fed900ad03a4
+00001a0700fed600d20385ff2e
+00001a0b0000e80159ff32fcb3
+00001a0f00016aff12fc7400a9
+00001a1300ff10fed600e4039f
+00001a1700fedd00f3038cff30
+00001a1b000117014afef5fc49
+00001a1f000150ff21fc9100e8
+00001a2300ff39fed400b3038a
+00001a2700fe7900f8038bff25
+00001a2b0000fc0170ff54fc8a
+00001a2f000143feb5fca000fd
+00001a3300ff02fef300d90383
+00001a3700fe9600e3039aff24
+00001a3b0000d90115ff30fc43
+00001a3f00016cff43fc4a00d2
+00001a4300fed5fe9700df038c
+00001a4700fe940127038eff04
+00001a4b00010c0139ff00fc98
+00001a4f000172fefffc3700f1
+00001a5300ff16fea000e9037e
+00001a5700fee101020368ff51
+00001a5b0000e10153ff1cfc71
+00001a5f00017efee6fc6800e0
+00001a6300ff28feab0106038d
+00001a6700fe7b01380376fef7
+00001a6b00010d0111ff0efc48
+00001a6f00010dff2efcb100ee
+00001a7300fecffe9b00d40397
+00001a7700fe9b00ec037dff61
+00001a7b00010d0136fefdfcb1
+00001a7f00014afef7fc9f010e
+00001a8300ff23fed900ad03a4
+00001a8700fed600d20385ff2e
+00001a8b0000e80159ff32fcb3
+00001a8f00016aff12fc7400a9
+00001a9300ff10fed600e4039f
+00001a9700fedd00f3038cff30
+00001a9b000117014afef5fc49
+00001a9f000150ff21fc9100e8
+00001aa300ff39fed400b3038a
+00001aa700fe7900f8038bff25
+00001aab0000fc0170ff54fc8a
+00001aaf000143feb5fca000fd
+00001ab300ff02fef300d90383
+00001ab700fe9600e3039aff24
+00001abb0000d90115ff30fc43
+00001abf00016cff43fc4a00d2
+00001ac300fed5fe9700df038c
+00001ac700fe940127038eff04
+00001acb00010c0139ff00fc98
+00001acf000172fefffc3700f1
+00001ad300ff16fea000e9037e
+00001ad700fee101020368ff51
+00001adb0000e10153ff1cfc71
+00001adf00017efee6fc6800e0
+00001ae300ff28feab0106038d
+00001ae700fe7b01380376fef7
+00001aeb00010d0111ff0efc48
+00001aef00010dff2efcb100ee
+00001af300fecffe9b00d40397
+00001af700fe9b00ec037dff61
+00001afb00010d0136fefdfcb1
+00001aff00014afef7fc9f010e
+00001b0300ff23fed900ad03a4
+00001b0700fed600d20385ff2e
+00001b0b0000e80159ff32fcb3
+00001b0f00016aff12fc7400a9
+00001b1300ff10fed600e4039f
+00001b1700fedd00f3038cff30
+00001b1b000117014afef5fc49
+00001b1f000150ff21fc9100e8
+00001b2300ff39fed400b3038a
+00001b2700fe7900f8038bff25
+00001b2b0000fc0170ff54fc8a
+00001b2f000143feb5fca000fd
+00001b3300ff02fef300d90383
+00001b3700fe9600e3039aff24
+00001b3b0000d90115ff30fc43
+00001b3f00016cff43fc4a00d2
+00001b4300fed5fe9700df038c
+00001b4700fe940127038eff04
+00001b4b00010c0139ff00fc98
+00001b4f000172fefffc3700f1
+00001b5300ff16fea000e9037e
+00001b5700fee101020368ff51
+00001b5b0000e10153ff1cfc71
+00001b5f00017efee6fc6800e0
+00001b6300ff28feab0106038d
+00001b6700fe7b01380376fef7
+00001b6b00010d0111ff0efc48
+00001b6f00010dff2efcb100ee
+00001b7300fecffe9b00d40397
+00001b7700fe9b00ec037dff61
+00001b7b00010d0136fefdfcb1
+00001b7f00014afef7fc9f010e
+00001b8300ff23fed900ad03a4
+00001b8700fed600d20385ff2e
+00001b8b0000e80159ff32fcb3
+00001b8f00016aff12fc7400a9
+00001b9300ff10fed600e4039f
+00001b9700fedd00f3038cff30
+00001b9b000117014afef5fc49
+00001b9f000150ff21fc9100e8
+00001ba300ff39fed400b3038a
+00001ba700fe7900f8038bff25
+00001bab0000fc0170ff54fc8a
+00001baf000143feb5fca000fd
+00001bb300ff02fef300d90383
+00001bb700fe9600e3039aff24
+00001bbb0000d90115ff30fc43
+00001bbf00016cff43fc4a00d2
+00001bc300fed5fe9700df038c
+00001bc700fe940127038eff04
+00001bcb00010c0139ff00fc98
+00001bcf000172fefffc3700f1
+00001bd300ff16fea000e9037e
+00001bd700fee101020368ff51
+00001bdb0000e10153ff1cfc71
+00001bdf00017efee6fc6800e0
+00001be300ff28feab0106038d
+00001be700fe7b01380376fef7
+00001beb00010d0111ff0efc48
+00001bef00010dff2efcb100ee
+00001bf300fecffe9b00d40397
+00001bf700fe9b00ec037dff61
+00001bfb00010d0136fefdfcb1
+00001bff00014afef7fc9f010e
+00001c0300ff23fed900ad03a4
+00001c0700fed600d20385ff2e
+00001c0b0000e80159ff32fcb3
+00001c0f00016aff12fc7400a9
+00001c1300ff10fed600e4039f
+00001c1700fedd00f3038cff30
+00001c1b000117014afef5fc49
+00001c1f000150ff21fc9100e8
+00001c2300ff39fed400b3038a
+00001c2700fe7900f8038bff25
+00001c2b0000fc0170ff54fc8a
+00001c2f000143feb5fca000fd
+00001c3300ff02fef300d90383
+00001c3700fe9600e3039aff24
+00001c3b0000d90115ff30fc43
+00001c3f00016cff43fc4a00d2
+00001c4300fed5fe9700df038c
+00001c4700fe940127038eff04
+00001c4b00010c0139ff00fc98
+00001c4f000172fefffc3700f1
+00001c5300ff16fea000e9037e
+00001c5700fee101020368ff51
+00001c5b0000e10153ff1cfc71
+00001c5f00017efee6fc6800e0
+00001c6300ff28feab0106038d
+00001c6700fe7b01380376fef7
+00001c6b00010d0111ff0efc48
+00001c6f00010dff2efcb100ee
+00001c7300fecffe9b00d40397
+00001c7700fe9b00ec037dff61
+00001c7b00010d0136fefdfcb1
+00001c7f00014afef7fc9f010e
+00001c8300ff23fed900ad03a4
+00001c8700fed600d20385ff2e
+00001c8b0000e80159ff32fcb3
+00001c8f00016aff12fc7400a9
+00001c9300ff10fed600e4039f
+00001c9700fedd00f3038cff30
+00001c9b000117014afef5fc49
+00001c9f000150ff21fc9100e8
+00001ca300ff39fed400b3038a
+00001ca700fe7900f8038bff25
+00001cab0000fc0170ff54fc8a
+00001caf000143feb5fca000fd
+00001cb300ff02fef300d90383
+00001cb700fe9600e3039aff24
+00001cbb0000d90115ff30fc43
+00001cbf00016cff43fc4a00d2
+00001cc300fed5fe9700df038c
+00001cc700fe940127038eff04
+00001ccb00010c0139ff00fc98
+00001ccf000172fefffc3700f1
+00001cd300ff16fea000e9037e
+00001cd700fee101020368ff51
+00001cdb0000e10153ff1cfc71
+00001cdf00017efee6fc6800e0
+00001ce300ff28feab0106038d
+00001ce700fe7b01380376fef7
+00001ceb00010d0111ff0efc48
+00001cef00010dff2efcb100ee
+00001cf300fecffe9b00d40397
+00001cf700fe9b00ec037dff61
+00001cfb00010d0136fefdfcb1
+00001cff00014afef7fc9f010e
+00001d0300ff23fed900ad03a4
+00001d0700fed600d20385ff2e
+00001d0b0000e80159ff32fcb3
+00001d0f00016aff12fc7400a9
+00001d1300ff10fed600e4039f
+00001d1700fedd00f3038cff30
+00001d1b000117014afef5fc49
+00001d1f000150ff21fc9100e8
+00001d2300ff39fed400b3038a
+00001d2700fe7900f8038bff25
+00001d2b0000fc0170ff54fc8a
+00001d2f000143feb5fca000fd
+00001d3300ff02fef300d90383
+00001d3700fe9600e3039aff24
+00001d3b0000d90115ff30fc43
+00001d3f00016cff43fc4a00d2
+00001d4300fed5fe9700df038c
+00001d4700fe940127038eff04
+00001d4b00010c0139ff00fc98
+00001d4f000172fefffc3700f1
+00001d5300ff16fea000e9037e
+00001d5700fee101020368ff51
+00001d5b0000e10153ff1cfc71
+00001d5f00017efee6fc6800e0
+00001d6300ff28feab0106038d
+00001d6700fe7b01380376fef7
+00001d6b00010d0111ff0efc48
+00001d6f00010dff2efcb100ee
+00001d7300fecffe9b00d40397
+00001d7700fe9b00ec037dff61
+00001d7b00010d0136fefdfcb1
+00001d7f00014afef7fc9f010e
+00001d8300ff23fed900ad03a4
+00001d8700fed600d20385ff2e
+00001d8b0000e80159ff32fcb3
+00001d8f00016aff12fc7400a9
+00001d9300ff10fed600e4039f
+00001d9700fedd00f3038cff30
+00001d9b000117014afef5fc49
+00001d9f000150ff21fc9100e8
+00001da300ff39fed400b3038a
+00001da700fe7900f8038bff25
+00001dab0000fc0170ff54fc8a
+00001daf000143feb5fca000fd
+00001db300ff02fef300d90383
+00001db700fe9600e3039aff24
+00001dbb0000d90115ff30fc43
+00001dbf00016cff43fc4a00d2
+00001dc300fed5fe9700df038c
+00001dc700fe940127038eff04
+00001dcb00010c0139ff00fc98
+00001dcf000172fefffc3700f1
+00001dd300ff16fea000e9037e
+00001dd700fee101020368ff51
+00001ddb0000e10153ff1cfc71
+00001ddf00017efee6fc6800e0
+00001de300ff28feab0106038d
+00001de700fe7b01380376fef7
+00001deb00010d0111ff0efc48
+00001def00010dff2efcb100ee
+00001df300fecffe9b00d40397
+00001df700fe9b00ec037dff61
+00001dfb00010d0136fefdfcb1
+00001dff00014afef7fc9f010e
+00001e0300ff23fed900ad03a4
+00001e0700fed600d20385ff2e
+00001e0b0000e80159ff32fcb3
+00001e0f00016aff12fc7400a9
+00001e1300ff10fed600e4039f
+00001e1700fedd00f3038cff30
+00001e1b000117014afef5fc49
+00001e1f000150ff21fc9100e8
+00001e2300ff39fed400b3038a
+00001e2700fe7900f8038bff25
+00001e2b0000fc0170ff54fc8a
+00001e2f000143feb5fca000fd
+00001e3300ff02fef300d90383
+00001e3700fe9600e3039aff24
+00001e3b0000d90115ff30fc43
+00001e3f00016cff43fc4a00d2
+00001e4300fed5fe9700df038c
+00001e4700fe940127038eff04
+00001e4b00010c0139ff00fc98
+00001e4f000172fefffc3700f1
+00001e5300ff16fea000e9037e
+00001e5700fee101020368ff51
+00001e5b0000e10153ff1cfc71
+00001e5f00017efee6fc6800e0
+00001e6300ff28feab0106038d
+00001e6700fe7b01380376fef7
+00001e6b00010d0111ff0efc48
+00001e6f00010dff2efcb100ee
+00001e7300fecffe9b00d40397
+00001e7700fe9b00ec037dff61
+00001e7b00010d0136fefdfcb1
+00001e7f00014afef7fc9f010e
+00001e8300ff23fed900ad03a4
+00001e8700fed600d20385ff2e
+00001e8b0000e80159ff32fcb3
+00001e8f00016aff12fc7400a9
+00001e9300ff10fed600e4039f
+00001e9700fedd00f3038cff30
+00001e9b000117014afef5fc49
+00001e9f000150ff21fc9100e8
+00001ea300ff39fed400b3038a
+00001ea700fe7900f8038bff25
+00001eab0000fc0170ff54fc8a
+00001eaf000143feb5fca000fd
+00001eb300ff02fef300d90383
+00001eb700fe9600e3039aff24
+00001ebb0000d90115ff30fc43
+00001ebf00016cff43fc4a00d2
+00001ec300fed5fe9700df038c
+00001ec700fe940127038eff04
+00001ecb00010c0139ff00fc98
+00001ecf000172fefffc3700f1
+00001ed300ff16fea000e9037e
+00001ed700fee101020368ff51
+00001edb0000e10153ff1cfc71
+00001edf00017efee6fc6800e0
+00001ee300ff28feab0106038d
+00001ee700fe7b01380376fef7
+00001eeb00010d0111ff0efc48
+00001eef00010dff2efcb100ee
+00001ef300fecffe9b00d40397
+00001ef700fe9b00ec037dff61
+00001efb00010d0136fefdfcb1
+00001eff00014afef7fc9f010e
+00001f0300ff23fed900ad03a4
+00001f0700fed600d20385ff2e
+00001f0b0000e80159ff32fcb3
+00001f0f00016aff12fc7400a9
+00001f1300ff10fed600e4039f
+00001f1700fedd00f3038cff30
+00001f1b000117014afef5fc49
+00001f1f000150ff21fc9100e8
+00001f2300ff39fed400b3038a
+00001f2700fe7900f8038bff25
+00001f2b0000fc0170ff54fc8a
+00001f2f000143feb5fca000fd
+00001f3300ff02fef300d90383
+00001f3700fe9600e3039aff24
+00001f3b0000d90115ff30fc43
+00001f3f00016cff43fc4a00d2
+00001f4300fed5fe9700df038c
+00001f4700fe940127038eff04
+00001f4b00010c0139ff00fc98
+00001f4f000172fefffc3700f1
+00001f5300ff16fea000e9037e
+00001f5700fee101020368ff51
+00001f5b0000e10153ff1cfc71
+00001f5f00017efee6fc6800e0
+00001f6300ff28feab0106038d
+00001f6700fe7b01380376fef7
+00001f6b00010d0111ff0efc48
+00001f6f00010dff2efcb100ee
+00001f7300fecffe9b00d40397
+00001f7700fe9b00ec037dff61
+00001f7b00010d0136fefdfcb1
+00001f7f00014afef7fc9f010e
+00001f8300ff23fed900ad03a4
+00001f8700fed600d20385ff2e
+00001f8b0000e80159ff32fcb3
+00001f8f00016aff12fc7400a9
+00001f9300ff10fed600e4039f
+00001f9700fedd00f3038cff30
+00001f9b000117014afef5fc49
+00001f9f000150ff21fc9100e8
+00001fa300ff39fed400b3038a
+00001fa700fe7900f8038bff25
+00001fab0000fc0170ff54fc8a
+00001faf000143feb5fca000fd
+00001fb300ff02fef300d90383
+00001fb700fe9600e3039aff24
+00001fbb0000d90115ff30fc43
+00001fbf00016cff43fc4a00d2
+00001fc300fed5fe9700df038c
+00001fc700fe940127038eff04
+00001fcb00010c0139ff00fc98
+00001fcf000172fefffc3700f1
+00001fd300ff16fea000e9037e
+00001fd700fee101020368ff51
+00001fdb0000e10153ff1cfc71
+00001fdf00017efee6fc6800e0
+00001fe300ff28feab0106038d
+00001fe700fe7b01380376fef7
+00001feb00010d0111ff0efc48
+00001fef00010dff2efcb100ee
+00001ff300fecffe9b00d40397
+00001ff700fe9b00ec037dff61
+00001ffb00010d0136fefdfcb1
+00001fff00014afef7fc9f010e
+0000200300ff23fed900ad03a4
+0000200700fed600d20385ff2e
+0000200b0000e80159ff32fcb3
+0000200f00016aff12fc7400a9
+0000201300ff10fed600e4039f
+0000201700fedd00f3038cff30
+0000201b000117014afef5fc49
+0000201f000150ff21fc9100e8
+0000202300ff39fed400b3038a
+0000202700fe7900f8038bff25
+0000202b0000fc0170ff54fc8a
+0000202f000143feb5fca000fd
+0000203300ff02fef300d90383
+0000203700fe9600e3039aff24
+0000203b0000d90115ff30fc43
+0000203f00016cff43fc4a00d2
+0000204300fed5fe9700df038c
+0000204700fe940127038eff04
+0000204b00010c0139ff00fc98
+0000204f000172fefffc3700f1
+0000205300ff16fea000e9037e
+0000205700fee101020368ff51
+0000205b0000e10153ff1cfc71
+0000205f00017efee6fc6800e0
+0000206300ff28feab0106038d
+0000206700fe7b01380376fef7
+0000206b00010d0111ff0efc48
+0000206f00010dff2efcb100ee
+0000207300fecffe9b00d40397
+0000207700fe9b00ec037dff61
+0000207b00010d0136fefdfcb1
+0000207f00014afef7fc9f010e
+0000208300ff23fed900ad03a4
+0000208700fed600d20385ff2e
+0000208b0000e80159ff32fcb3
+0000208f00016aff12fc7400a9
+0000209300ff10fed600e4039f
+0000209700fedd00f3038cff30
+0000209b000117014afef5fc49
+0000209f000150ff21fc9100e8
+000020a300ff39fed400b3038a
+000020a700fe7900f8038bff25
+000020ab0000fc0170ff54fc8a
+000020af000143feb5fca000fd
+000020b300ff02fef300d90383
+000020b700fe9600e3039aff24
+000020bb0000d90115ff30fc43
+000020bf00016cff43fc4a00d2
+000020c300fed5fe9700df038c
+000020c700fe940127038eff04
+000020cb00010c0139ff00fc98
+000020cf000172fefffc3700f1
+000020d300ff16fea000e9037e
+000020d700fee101020368ff51
+000020db0000e10153ff1cfc71
+000020df00017efee6fc6800e0
+000020e300ff28feab0106038d
+000020e700fe7b01380376fef7
+000020eb00010d0111ff0efc48
+000020ef00010dff2efcb100ee
+000020f300fecffe9b00d40397
+000020f700fe9b00ec037dff61
+000020fb00010d0136fefdfcb1
+000020ff00014afef7fc9f010e
+0000210300ff23fed900ad03a4
+0000210700fed600d20385ff2e
+0000210b0000e80159ff32fcb3
+0000210f00016aff12fc7400a9
+0000211300ff10fed600e4039f
+0000211700fedd00f3038cff30
+0000211b000117014afef5fc49
+0000211f000150ff21fc9100e8
+0000212300ff39fed400b3038a
+0000212700fe7900f8038bff25
+0000212b0000fc0170ff54fc8a
+0000212f000143feb5fca000fd
+0000213300ff02fef300d90383
+0000213700fe9600e3039aff24
+0000213b0000d90115ff30fc43
+0000213f00016cff43fc4a00d2
+0000214300fed5fe9700df038c
+0000214700fe940127038eff04
+0000214b00010c0139ff00fc98
+0000214f000172fefffc3700f1
+0000215300ff16fea000e9037e
+0000215700fee101020368ff51
+0000215b0000e10153ff1cfc71
+0000215f00017efee6fc6800e0
+0000216300ff28feab0106038d
+0000216700fe7b01380376fef7
+0000216b00010d0111ff0efc48
+0000216f00010dff2efcb100ee
+0000217300fecffe9b00d40397
+0000217700fe9b00ec037dff61
+0000217b00010d0136fefdfcb1
+0000217f00014afef7fc9f010e
+0000218300ff23fed900ad03a4
+0000218700fed600d20385ff2e
+0000218b0000e80159ff32fcb3
+0000218f00016aff12fc7400a9
+0000219300ff10fed600e4039f
+0000219700fedd00f3038cff30
+0000219b000117014afef5fc49
+0000219f000150ff21fc9100e8
+000021a300ff39fed400b3038a
+000021a700fe7900f8038bff25
+000021ab0000fc0170ff54fc8a
+000021af000143feb5fca000fd
+000021b300ff02fef300d90383
+000021b700fe9600e3039aff24
+000021bb0000d90115ff30fc43
+000021bf00016cff43fc4a00d2
+000021c300fed5fe9700df038c
+000021c700fe940127038eff04
+000021cb00010c0139ff00fc98
+000021cf000172fefffc3700f1
+000021d300ff16fea000e9037e
+000021d700fee101020368ff51
+000021db0000e10153ff1cfc71
+000021df00017efee6fc6800e0
+000021e300ff28feab0106038d
+000021e700fe7b01380376fef7
+000021eb00010d0111ff0efc48
+000021ef00010dff2efcb100ee
+000021f300fecffe9b00d40397
+000021f700fe9b00ec037dff61
+000021fb00010d0136fefdfcb1
+000021ff00014afef7fc9f010e
+0000220300ff23fed900ad03a4
+0000220700fed600d20385ff2e
+0000220b0000e80159ff32fcb3
+0000220f00016aff12fc7400a9
+0000221300ff10fed600e4039f
+0000221700fedd00f3038cff30
+0000221b000117014afef5fc49
+0000221f000150ff21fc9100e8
+0000222300ff39fed400b3038a
+0000222700fe7900f8038bff25
+0000222b0000fc0170ff54fc8a
+0000222f000143feb5fca000fd
+0000223300ff02fef300d90383
+0000223700fe9600e3039aff24
+0000223b0000d90115ff30fc43
+0000223f00016cff43fc4a00d2
+0000224300fed5fe9700df038c
+0000224700fe940127038eff04
+0000224b00010c0139ff00fc98
+0000224f000172fefffc3700f1
+0000225300ff16fea000e9037e
+0000225700fee101020368ff51
+0000225b0000e10153ff1cfc71
+0000225f00017efee6fc6800e0
+0000226300ff28feab0106038d
+0000226700fe7b01380376fef7
+0000226b00010d0111ff0efc48
+0000226f00010dff2efcb100ee
+0000227300fecffe9b00d40397
+0000227700fe9b00ec037dff61
+0000227b00010d0136fefdfcb1
+0000227f00014afef7fc9f010e
+0000228300ff23fed900ad03a4
+0000228700fed600d20385ff2e
+0000228b0000e80159ff32fcb3
+0000228f00016aff12fc7400a9
+0000229300ff10fed600e4039f
+0000229700fedd00f3038cff30
+0000229b000117014afef5fc49
+0000229f000150ff21fc9100e8
+000022a300ff39fed400b3038a
+000022a700fe7900f8038bff25
+000022ab0000fc0170ff54fc8a
+000022af000143feb5fca000fd
+000022b300ff02fef300d90383
+000022b700fe9600e3039aff24
+000022bb0000d90115ff30fc43
+000022bf00016cff43fc4a00d2
+000022c300fed5fe9700df038c
+000022c700fe940127038eff04
+000022cb00010c0139ff00fc98
+000022cf000172fefffc3700f1
+000022d300ff16fea000e9037e
+000022d700fee101020368ff51
+000022db0000e10153ff1cfc71
+000022df00017efee6fc6800e0
+000022e300ff28feab0106038d
+000022e700fe7b01380376fef7
+000022eb00010d0111ff0efc48
+000022ef00010dff2efcb100ee
+000022f300fecffe9b00d40397
+000022f700fe9b00ec037dff61
+000022fb00010d0136fefdfcb1
+000022ff00014afef7fc9f010e
+0000230300ff23fed900ad03a4
+0000230700fed600d20385ff2e
+0000230b0000e80159ff32fcb3
+0000230f00016aff12fc7400a9
+0000231300ff10fed600e4039f
+0000231700fedd00f3038cff30
+0000231b000117014afef5fc49
+0000231f000150ff21fc9100e8
+0000232300ff39fed400b3038a
+0000232700fe7900f8038bff25
+0000232b0000fc0170ff54fc8a
+0000232f000143feb5fca000fd
+0000233300ff02fef300d90383
+0000233700fe9600e3039aff24
+0000233b0000d90115ff30fc43
+0000233f00016cff43fc4a00d2
+0000234300fed5fe9700df038c
+0000234700fe940127038eff04
+0000234b00010c0139ff00fc98
+0000234f000172fefffc3700f1
+0000235300ff16fea000e9037e
+0000235700fee101020368ff51
+0000235b0000e10153ff1cfc71
+0000235f00017efee6fc6800e0
+0000236300ff28feab0106038d
+0000236700fe7b01380376fef7
+0000236b00010d0111ff0efc48
+0000236f00010dff2efcb100ee
+0000237300fecffe9b00d40397
+0000237700fe9b00ec037dff61
+0000237b00010d0136fefdfcb1
+0000237f000155feecfc5b00e6
+0000238300ff1cfed200d6038b
+0000238700febc00e20380ff15
+0000238b000107015aff21fc37
+0000238f000179ff16fc9000e0
+0000239300ff09fecb00c60383
+0000239700ff0300df037cfee3
+0000239b0000f0016cff2efca0
+0000239f000102ff13fc5c00d5
+000023a300fef7feba0094039e
+000023a700feb800d10378ff40
+000023ab0000fc0188ff2efc77
+000023af000146fecffc4a00d0
+000023b300fef5fe5600d60380
+000023b702fe9b00e20382ff3d
+000023bb0000ea0110ff2efc91
+000023bf000112ff43fc7400ad
+000023c300ff12fe7600cc033f
--- a/tests/cases/readback/windows.hex
+++ b/tests/cases/readback/windows.hex
@@ -1 +1 @@
-0000000400001864
+0000000400002428
--- a/tests/cases/readback/readback.hex
+++ b/tests/cases/readback/readback.hex
@@ -78,3 +78,43 @@
 010000000000010000
 010000000000000000
 030000000000000abc
+01f4d5f7d1f3d1f6da
+01f8d5f7d6f7d4f6d5
+01f9d6f1d6f8d3f5d7
+01f7d6f4d7f6d1f6d4
+01f6d5f6d8f3d3f4d6
+01f5d8f6d4f3d3f6d5
+01f7d5f4d7f5cff7d3
+03f1dbf5d5f4d3f6d5
+0100001004003ff808
+01003fd80e00002807
+01003fa8070000100e
+01000010130000180b
+0100002804003ff00d
+0100002004003ff800
+01003fb80500000808
+01003fd007003ff807
+0100000809003fe807
+01003ff00900000006
+01003fe80e003fd00b
+010000000a0000100a
+0100001804003fd001
+0100001006003ff007
+01003fe007003fc009
+030000480500000004
+010000059c00000002
+010000000000010000
+010000000000000000
+030000000000000abc
+01f7d7f6d6f5d6f7dc
+01f6d2f3d4f3d7f8d6
+01f4daf3d3f3d3f7d4
+01f7d6f8d4f7d4f6d4
+01f4daf8d5f4d2f5d4
+01f6d8f4d5f4d4f4d4
+01f4d7f8d7f4d4f4d6
+03f0dbf4d2f1d3f3d7
+010000084f00000003
+010000000000010000
+010000000000000000
+030000000000000abc
