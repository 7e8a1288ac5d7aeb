diff --git a/model/decoder.py b/model/decoder.py
index fbf8e44..889820c 100644
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -5,10 +5,11 @@ from dataclasses import dataclass, field
 import choices
 import codewords
 from crc import crc32_words
-from parameters import (COUNT_MODULUS, FRAME_CRC_WORDS, FRAME_HEADER_WORDS, LINK_WORDS_PER_WORD, N_CH,
-                        N_LANES, SAMPLE_MAX, SEGMENT_MAX_WORDS, TIME_MODULUS, WORD_BITS)
+from parameters import (COUNT_MODULUS, FRAME_CRC_WORDS, FRAME_HEADER_WORDS, HELD_DIFFERENCES, LINK_WORDS_PER_WORD,
+                        N_CH, N_LANES, SAMPLE_MAX, SEGMENT_MAX_WORDS, TIME_MODULUS, WORD_BITS)
 
-FLAG_KNOWN = (1 << 14) | (((1 << N_LANES) - 1) << 8) | ((1 << N_LANES) - 1)
+FLAG_TRUNCATED = 1 << 15
+FLAG_KNOWN = FLAG_TRUNCATED | (1 << 14) | (((1 << N_LANES) - 1) << 8) | ((1 << N_LANES) - 1)
 
 
 class DecodeError(Exception):
@@ -63,6 +64,8 @@ def parse_frame(data):
     lengths = data[2:FRAME_HEADER_WORDS]
     if flags & ~FLAG_KNOWN:
         raise DecodeError("frame %d: reserved flag bits set in 0x%04x" % (hb_number, flags))
+    if bool(flags & FLAG_TRUNCATED) != bool(flags & ((1 << N_LANES) - 1)):
+        raise DecodeError("frame %d: flag bit 15 disagrees with the lane truncated flags in 0x%04x" % (hb_number, flags))
     if any(length > SEGMENT_MAX_WORDS for length in lengths):
         raise DecodeError("frame %d: segment length out of range in %s" % (hb_number, lengths))
 
@@ -139,7 +142,8 @@ def decode_segment(words, lane, running_sum):
         y = bunch.samples[-1] + codewords.unzigzag(z)
         if not 0 <= y <= SAMPLE_MAX:
             raise DecodeError("lane %d channel %d: sample %d out of range" % (lane, bunch.channel, y))
-        running_sum[bunch.channel] = codewords.update_running_sum(running_sum[bunch.channel], z)
+        if len(bunch.samples) > HELD_DIFFERENCES:
+            running_sum[bunch.channel] = codewords.update_running_sum(running_sum[bunch.channel], z)
         bunch.samples.append(y)
         return bunch.next_time - 1
 
diff --git a/model/framer.py b/model/framer.py
index 4304b9d..2c588a7 100644
--- a/model/framer.py
+++ b/model/framer.py
@@ -5,6 +5,7 @@ from dataclasses import dataclass
 from crc import crc32_words
 from parameters import LINK_WORDS_PER_WORD, N_LANES, SEGMENT_MAX_WORDS
 
+FLAG_TRUNCATED = 1 << 15
 FLAG_MERGED = 1 << 14
 FLAG_ACTIVE = 8
 
@@ -19,7 +20,8 @@ class Frame:
 
     @property
     def flags(self):
-        return (FLAG_MERGED if self.merged else 0) | (self.active << FLAG_ACTIVE) | self.truncated
+        flags = (FLAG_MERGED if self.merged else 0) | (self.active << FLAG_ACTIVE) | self.truncated
+        return flags | (FLAG_TRUNCATED if self.truncated else 0)
 
     @property
     def lengths(self):
diff --git a/model/lane_coder.py b/model/lane_coder.py
index 39ef8cb..7777554 100644
--- a/model/lane_coder.py
+++ b/model/lane_coder.py
@@ -4,7 +4,7 @@ from dataclasses import dataclass, field
 
 import choices
 import codewords
-from parameters import N_CH, SAMPLE_MAX
+from parameters import HELD_DIFFERENCES, N_CH, SAMPLE_MAX
 
 
 @dataclass
@@ -72,7 +72,10 @@ def code_lane(lane, samples, timeline, lane_enabled, pedestals, thresholds):
             elif open_count[c] and member:
                 z = codewords.zigzag(y[p][c] - previous[c])
                 emit(codewords.difference(z, codewords.rice_parameter(running_sum[c]), c, p, c))
-                running_sum[c] = codewords.update_running_sum(running_sum[c], z)
+
+                # Hold the running sum for the first differences after the header
+                if open_count[c] > HELD_DIFFERENCES:
+                    running_sum[c] = codewords.update_running_sum(running_sum[c], z)
                 open_count[c] += 1
                 previous[c] = y[p][c]
             elif open_count[c]:
diff --git a/model/parameters.py b/model/parameters.py
index eb394ce..3c47391 100644
--- a/model/parameters.py
+++ b/model/parameters.py
@@ -11,6 +11,7 @@ TIME_MODULUS = 2048
 COUNT_MODULUS = 8192
 RUNNING_SUM_BITS = 13
 ESCAPE_QUOTIENT = 8
+HELD_DIFFERENCES = 2
 
 WORD_BITS = 64
 LINK_BITS = 16
diff --git a/model/test_model.py b/model/test_model.py
index 5388070..a4a0f30 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -96,9 +96,9 @@ def test_one_sample_crossing_gives_six_sample_bunch():
                 + "0000001010"                          # raw 10
                 + "0"                                   # z 0, k 0
                 + "1111111110" + "01111010100"          # escape z 980
-                + "1111111110" + "01111010011"          # escape z 979, k 6 gives q 15
-                + "0" + "0000000"                       # z 0, k 7
-                + "0" + "0000000"                       # z 0, k 7
+                + "1111111110" + "01111010011"          # escape z 979, k 0 still held
+                + "0" + "000000"                        # z 0, k 6
+                + "0" + "000000"                        # z 0, k 6
                 + "1111111101" + "0" + "0000000000110"  # end, count 6
                 + "1111111111")                         # heartbeat marker
     expected += "0" * (-len(expected) % 64)
@@ -145,6 +145,18 @@ def test_pedestal_clamp_and_threshold_limits():
     assert found == {(0, 8): [0, 0, 600, 0, 0, 0], (2, 13): [0, 0, 1, 0, 0, 0]}, found
 
 
+def test_first_two_differences_hold_parameter():
+    samples = flat(40, 100)
+    for offset, level in enumerate((410, 490, 510, 495, 495, 495)):
+        samples[8 + offset][3] = level
+    result = run(Stimulus(samples, [30]), configuration({3: 500}))
+    decoded, samples_out = round_trip(result)
+    assert samples_out == result.expected
+    words = [w for w in result.lane_segments[0][0].codewords if w.kind in ("rice", "escape")]
+    assert [w.kind for w in words] == ["escape", "escape", "escape", "rice", "rice"], words
+    assert [w.length for w in words[3:]] == [2, 2], "k after the third difference is not 1"
+
+
 def test_escape_and_k_grow_and_shrink():
     samples = flat(120, 0)
     for period in range(10, 60):
@@ -417,12 +429,19 @@ def test_broken_link_is_rejected():
     # Lose link_last
     expect_error(lambda: Decoder().decode(link[:-1] + [(link[-1][0], False)]), "after the last link_last")
 
-    # Set the reserved flag bit under a good CRC
+    # Set a reserved flag bit under a good CRC
     data = [word for word, _ in link][:-2]
-    data[1] |= 0x8000
+    data[1] |= 0x2000
     crc = crc32_words(data)
     expect_error(lambda: parse_frame(data + [crc >> 16, crc & 0xFFFF]), "reserved flag")
 
+    # Mark the frame truncated with no lane truncated, and a lane without the frame
+    for flip in (0x8000, 0x0001):
+        data = [word for word, _ in link][:-2]
+        data[1] ^= flip
+        crc = crc32_words(data)
+        expect_error(lambda: parse_frame(data + [crc >> 16, crc & 0xFFFF]), "flag bit 15")
+
     # Corrupt an end marker count under a good CRC
     words = result.lane_segments[0][0].codewords
     end = [w.kind for w in words].index("end")
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index faf11b8..5517537 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,8 +29,8 @@ Case       Periods  Heartbeats  Frames  Link words  Link Mb/s  Duty  Content
 =========  =======  ==========  ======  ==========  =========  ====  ================================
 smoke          320           2       2         292      146.0    5%  a few channels with pulses, pedestals, thresholds and two heartbeats, and no bunch across a heartbeat
 workload      1500           8       8        9728     1037.7   45%  all 32 channels above threshold in every period, heartbeats 64 to 300 periods apart
-edges          900           6       6        1740      309.3   20%  short crossings, tail re-crossings, escapes, k swings, clamping, threshold limits and bunches across heartbeats in every lane
-lanes          600           4       4        1004      267.7   10%  lane 2 disabled in CTRL before traffic, the other lanes enabled
+edges          900           6       6        1824      324.3   20%  short crossings, tail re-crossings, escapes, k swings, clamping, threshold limits and bunches across heartbeats in every lane
+lanes          600           4       4        1008      268.8   10%  lane 2 disabled in CTRL before traffic, the other lanes enabled
 =========  =======  ==========  ======  ==========  =========  ====  ================================
 
 The link rate is the case's link words over its whole duration. Duty is the lowest share of
diff --git a/tests/cases/edges.link.hex b/tests/cases/edges.link.hex
index 11ea5b7..9359d22 100644
--- a/tests/cases/edges.link.hex
+++ b/tests/cases/edges.link.hex
@@ -1,119 +1,123 @@
 00001
 00f00
+0001d
+0001c
+0001c
 0001c
-0001b
-0001b
-0001b
 0ff00
 0002d
 03fe2
-0be00
-05fe8
-0009f
-0e401
-04003
-047fa
-00037
-0f800
-0900a
-04ff8
-0ad7f
-0c584
-0401f
-0f400
-06ff0
-081c0
-016ff
-0bfb7
-0fdfc
-07f7e
-073f4
-00101
-07fa0
-0047f
-08013
-000e1
-0ffc5
-07807
-0fc57
-04207
+0bedf
+0e800
+09fe4
+00140
+00347
+0fa00
+037f8
+00090
+00bef
+0f8ad
+07fc5
+08480
+07fd0
+001bf
+0c207
+0005b
+0fefe
+0dff7
+0f1ff
+0b7e7
+0efd0
+00405
 0fe80
+011fe
+0004c
+0038f
+0fe2b
+0c0ff
+08ae8
+081ff
+0a003
+0ff8c
+01800
+00ff9
+02c7f
+0c63f
+0f1c0
+003fd
+0001f
+0fc00
+0e805
 00ffe
-03060
-0003f
-0e4b1
-0f8fe
-01c00
-00ff4
-0007f
-0f003
-0a014
-03ff8
-0b100
+02c40
 003fe
 02ba0
-040ff
-04008
-0ff00
-04e01
-080ff
-08ae7
-0ce83
-0fa2f
-0a110
-007fd
-00027
-0fc01
-08806
+081fe
+08011
+0fe00
+09c03
+001ff
+015cf
+0f8ae
+083ff
+08b17
+0d088
+003fe
+08013
+0fe00
+0c403
 005ff
 015af
-09d04
-00bfd
-0001b
-0fc01
-0a406
-017fe
-02c5f
-03a00
-00ffa
-00037
-0f803
-0b00a
-017fc
-0573e
-07400
-04007
-0ff8b
-017cf
-0840b
+0f8ae
+08205
 0fe80
-019fe
-07118
-00177
-0f984
-07001
+00dfe
+000d2
+0030b
 0ff16
-04ff8
-0047f
-0c60b
-0fe3d
-05a94
-066be
-091bf
-085e4
-043ff
-0c63f
-0fc82
-05400
-0ff88
-04feb
-03fd0
-0007f
-0d002
-03fd0
-002bf
-0f000
-00000
+02ff8
+0ae80
+007fd
+0001b
+0fc01
+0d805
+00bfe
+02b9f
+0f15d
+00020
+003ff
+0c58b
+0fe2b
+0e102
+0ffa0
+0067f
+09c46
+0005d
+0fe61
+01c00
+07fc5
+093fe
+0011f
+0f182
+0ff8f
+057c9
+0ff80
+08ed7
+0fc2c
+09bff
+08517
+0918f
+0ff18
+0fff2
+00950
+003fe
+0213f
+0acff
+04001
+0ff40
+008ff
+0400a
+0ffc0
 00000
 00000
 0ff08
@@ -121,156 +125,161 @@
 0ffbf
 0e2ed
 0ff17
-030c3
-0ffa0
-0037f
-09406
-0800d
-01fe8
-000df
-0e102
-0a020
-01ff1
-074fb
-03081
-07fd0
+03187
+0ff40
+006ff
+0280d
+0001a
+03fd0
 001bf
-0c407
-0c04d
-0ff7f
-04ffb
-0f8fe
-0fce7
-0e804
-003ff
-04008
-0ff08
-02901
-082ff
-08b70
-00ff8
-0b982
-009fe
-0800f
-0fe40
-06600
-03fe4
-0b1f8
-0fe1c
-0000f
-0f400
-07ff0
-083d0
-0185f
-0f8bb
-00003
-0fe2e
-06100
+0c205
+04040
+07fc5
+0d3fe
+02e61
+005ff
+04006
+0ff10
+01f01
+037fd
+0fd3f
+0efe3
+0ff6f
+0cfdf
+0a010
+00ffd
+00023
+0fc20
+0a406
+00bfe
+02dc0
+07fc5
+0cc10
+09fe8
+000ff
+0e406
+06003
+0fe4b
+01ff1
+08ffc
+07000
 0ff40
-008ff
-00851
-00182
+007ff
+0083d
+00185
 0ff8b
-077d9
-081fb
-06fb3
-00003
-0fd00
-027fc
-02194
-00505
-0ff17
-00faf
-00017
-0fd00
-01bfc
-021b0
-00507
+0b000
+0ff8b
+09880
+07fa0
+0047f
+08428
+080c1
+07fc5
+0bbfe
+02e60
+07fe2
+0edf6
+06000
+07fa0
+004ff
+08432
+080a1
+07fc5
+0c3fe
+02de0
+002ff
+0a003
+07f84
+03600
+0a0ff
+0c5d3
 0fe2e
-09f6a
-02007
-0fa00
-037f8
-043c8
-00837
-0fc5b
-0bed4
-01040
-042ff
-08b87
-0d880
-007fe
-08019
-0fe01
-01800
-07fc0
-02bfe
-03cdf
-0e711
-0c011
-0bfbf
-047fe
-0215f
-0f158
-0ff91
-00707
-09dc2
-0d67a
-02e54
-08f8f
-0ff40
-00aff
-04008
-0ffc0
-00000
+0a200
+07fa0
+0037f
+0843c
+08083
+07fc5
+0bbfe
+02ea0
+08404
+02ff8
+0b87d
+08800
+07fe8
+0019f
+0e011
+08007
+0fc02
+0bfe3
+0cdfe
+0711c
+0017f
+0c037
+0f7fc
+0347f
+0e215
+0ff15
+08ff9
+0107e
+01e77
+00b59
+0e8b9
+0523e
+03ffd
+0002b
+0fd00
+023ff
 00000
 0ff10
 00401
 05ff1
 086ff
 08c48
-0607f
+0c1ff
+0a003
+07f98
+00800
+00d1f
 0e800
-0dfe6
-00200
-00347
-0fa00
-037f8
-080c0
-00627
-0fc61
-0bf06
-01447
-0fa00
-037f8
-0c110
-009bf
-0efe9
-0ff7f
-03fdf
-0dcfb
-00040
-01fe8
-0011f
-0e205
-08030
-07ff1
-08801
+0dfe2
+00300
+0193f
+0e30d
 0ff18
-05040
-03fd0
+030a4
+07fa0
+0037f
+08c11
+0009b
+0fefe
+09ff7
+0f3ff
+0b7f7
+0efb0
+00401
+0fe80
+011fe
+02058
+00307
+0ff18
+0803f
+0e30a
+0080f
+0f400
+07ff2
+08360
 001ff
-0ca0d
-08007
-0fc96
-03f1f
-0c380
-001fe
-0800f
-0fe20
-08003
-007ff
-01880
+0258f
+0f8c7
+0fe38
+0007f
+0a003
+0ff88
+02000
+0c1ff
+0c620
 0007f
 0c61c
 0107f
@@ -279,262 +288,271 @@
 00a80
 0303f
 0f186
-0fc38
-00fc4
+0ff8c
+0380f
+0f8c4
 07e1c
-00017
+0002f
+0f400
+09ff1
+00680
+0141f
+0e2bf
+0021c
+027fa
+00037
+0f883
+0780a
+00ffc
+0623f
+0e30e
+0000f
 0fa00
-04ff8
-08340
-00a0f
-0fe31
-05f81
-00e13
-0fd00
-01bfc
-041bc
-00503
-0ff18
-08fc3
-08003
-0fe80
-00dfe
-020f8
-00200
-0ff8c
-047e2
-04301
-0083f
+037f8
+083e0
+00807
 0fc62
-0bf0e
-00417
-0fa00
-067f8
-04460
-001ff
-000cf
-0f008
-0e01b
-0fe3c
-05def
-07fcc
-04bcd
-0ffc8
-08e87
-0d09a
-01afb
-09da7
-0c361
-09fd7
-0ffa0
-0047f
-0a005
-07fe0
-00000
+03fe3
+01218
+00883
+0ffc6
+02bf0
+0e041
+07fa0
+0067f
+08446
+0001f
+0f00c
+0ff00
+08e01
+0bfe3
+0c5df
+0f09e
+0ff98
+097fc
+046ff
+0e447
+0c1ff
+09215
+046be
+0e7f5
+03ff1
+006c3
+03faf
+0ff40
+008ff
+0400a
+0ffc0
 00000
 0ff18
 00701
 05ff1
 09aff
 08cd8
-0405f
+0817f
+0a003
+07f9c
+00980
+00d1f
 0e800
-0dfe7
-00260
-00347
+0dfe3
+00360
+021bf
+0e32d
+0ff19
+07063
+07fa0
+0037f
+09012
+0808f
+0fbfb
+07fdf
+0d7fe
+0e01f
+0bec0
+03027
 0fa00
-037f8
-0c0d8
-00837
+047f8
+0c178
+00e07
 0fc65
-0bf2e
-00c37
-0fa00
-037f9
-00128
-008ff
-0bfb7
-0fdfd
-07f80
-039f6
-00181
-03fd0
-0023f
-0c60b
-0c070
-03fe3
-02c03
-0f2a0
-003ff
-0a003
-0ff98
-01c80
-00ff9
-02c7e
-03f87
-00003
-0fd00
-01ffc
-0610c
-00313
-0fe33
-04000
-0ff8c
-0b851
-01fe8
-0011f
-0e30a
-0e038
-03ff1
-098fc
-0a80f
-0cb7e
-07418
-02ffa
-0004f
-0f8c3
-0580a
-013fe
-032df
-09908
-00ffd
-0001b
-0fc61
-0c804
-005ff
-019af
-0ce84
-009fe
-0800d
+080ff
+08ca8
+001ff
+0d001
+0ffcc
+00e40
+007fc
+0963f
+0e31f
+0f8e0
+001fe
+0800f
 0fe30
-0fe03
-085ff
-08ce7
-0e541
-08200
-02ffc
-067bf
-02a04
-007fa
-00067
-0f884
-06001
-0fbfc
-02238
+08601
+089ff
+019a0
 000ff
-08e23
-0f7bf
-0e24d
-04ba0
-06bfe
-0215a
-09ff1
-003c6
-087ff
-08d4f
-0e53d
-007fa
-00047
-0fa00
-057fe
-00000
-00000
-00000
-06738
-1d745
-00002
-00f00
-0001f
-0001c
-0001c
-0001d
-0ff20
-00000
-03fcc
-0000f
-07ff3
-08001
-0ebfe
-037df
-0f0e7
-0ff91
-067fc
-06f7f
-0e130
-08407
-0c3ff
-08c38
-00fe7
-0fd6f
-0fa00
-02800
-04085
+08cb8
+0523f
+0d002
+03fc6
+015c0
+0707f
+0e331
+0ff19
+0501f
+0f196
+0fce8
+060bf
+0e801
+03fe3
+00d60
+0284f
+0cb7e
+06420
+03ff4
+0006f
+0f187
+02010
+02ff8
+0cd7f
+0c674
+0204f
+0f400
+06ff1
+087f0
+01c5f
+0f8ce
+07fc6
+05418
+02005
+0ff8c
+0f7e5
+04080
 0ff40
-007ff
-04007
-0ff08
-01201
-077fd
-0fcbf
-0efeb
-0fc01
-0cfb0
-00405
-0fe80
-011fe
-02062
-001fd
-0ff7f
-0efef
-0dfef
-0eefe
-0f7fb
-0bfbd
-0feef
-0ef7f
-0bbfb
-0dfee
-0fef7
-0fbbf
-0bdfe
-0efef
-07fbb
-0fbdf
-0eefe
-0f7fb
-0bfbd
-0feef
-0ef7f
-0bbfb
-0dfee
-0fef7
-0fbbf
-0bdfe
-0efef
-07fbb
-0fbdf
-0eefe
-0f7fb
-0bfbd
-0feef
-0ef7f
-0bbfb
-0dfee
-0fef7
-0fbbf
-0bdfe
-0efef
-07fbb
-0fbdf
-0eefe
-0f7fb
-0bfbd
-0feef
-0ef7f
-0bbfb
-0dfe9
-00a00
+00cff
+0108c
+0003f
+07f84
+04700
+01ff1
+0c47f
+0c37b
+0fe24
+0df97
+0fe0a
+00d7f
+0c42b
+0e4ff
+0881f
+09b1f
+0fe35
+03ff1
+094f4
+01fe8
+0011f
+0e801
+05ff8
+00000
+00000
+00f2a
+104f2
+00002
+00f00
+00020
+0001d
+0001d
+0001e
+0ff20
 00000
+03fcc
+0000f
+07ff3
+08001
+0ebfe
+037df
+0f0e7
+0ff91
+067fc
+06f7f
+0e131
+0ff02
+017fc
+028ff
+0e30e
+0ff87
+07ffc
+05b7f
+0d001
+04004
+008bf
+0e800
+0ffe8
+000ff
+0e102
+0402e
+0ffbf
+097fd
+0fd7f
+0ee01
+0fbec
+00101
+07fa0
+0047f
+08818
+0807f
+07fdf
+0fbfe
+0ffbf
+0f7fe
+0fefd
+0eff7
+07f7b
+0fddf
+0deff
+077f7
+0bfdd
+0fdef
+0f77f
+07bfd
+0dfde
+0ff77
+0f7bf
+0ddfd
+0eff7
+07f7b
+0fddf
+0deff
+077f7
+0bfdd
+0fdef
+0f77f
+07bfd
+0dfde
+0ff77
+0f7bf
+0ddfd
+0eff7
+07f7b
+0fddf
+0deff
+077f7
+0bfdd
+0fdef
+0f77f
+07bfd
+0dfde
+0ff77
+0f7bf
+0ddfd
+0eff7
+07f7b
+0fddf
+0deff
+077f7
+0bfd2
+01400
 00000
 00000
 00000
@@ -542,35 +560,37 @@
 00000
 00000
 00000
-0ff38
-08c01
-000df
-0e611
-0c01f
-0fcc6
-00056
+00001
+0fe71
+01802
+0037f
+09847
+0007f
+0f318
+003f6
 0dfe4
 01200
 007fc
-0cca8
-0c002
-07f0e
-0ff8d
-0f7f6
-0a0cf
-0ded3
-00180
-0719c
-017fd
-05c40
-079b2
-05fe8
-00cbf
-0e800
-0dfe8
-0011f
-0e801
-05ff8
+0ccbf
+01827
+0f0ef
+0f8df
+07fc7
+0d433
+0fe37
+0bc60
+0301c
+067e1
+07fd5
+0c40f
+0364b
+0fd01
+097fd
+0001b
+0fd00
+023fd
+0002b
+0ff00
 00000
 0ff00
 00067
@@ -579,31 +599,39 @@
 07ff9
 007ff
 0c377
-0e23e
-0f4bf
-081e7
-0d4f5
-0bff1
-0f704
-02440
-01ff4
-0008f
-0f400
-08ff1
-00150
-0137f
-0dfd3
-0fefe
-0bfc0
-01cfd
-00080
-01fe8
-0011f
-0e306
-0601b
-0feff
-01ff7
-0fdfe
+0fe29
+01ff0
+05fff
+0812f
+0fc30
+03fe2
+03f27
+0fc4b
+07fe3
+0ee08
+04900
+0ffa0
+0047f
+0a004
+07f88
+00a80
+09bfe
+0fe9f
+0f7f5
+0ffb8
+007ef
+0d008
+001fe
+08011
+0fe30
+06601
+0bfef
+0f1ff
+07fdf
+0fbff
+07f7e
+0f7fb
+0bfbd
 0feef
 0ef7f
 0bbfb
@@ -647,12 +675,8 @@
 0ef7f
 0bbfb
 0dfee
-0fef7
-0fbbf
-0bdfe
-0efee
-0bc00
-00000
+0feeb
+0c000
 00000
 00000
 00000
@@ -660,29 +684,29 @@
 00000
 00000
 00000
-03fc0
-02300
-0102f
-0f953
-03fce
-02380
-00df8
-04e4d
+00003
+0fc02
+03001
+002ff
+09533
+0fce2
+03800
+0fbe1
+03f4d
 0ff33
 0cf82
-03df6
-0e0f1
-02ea7
-0cb0d
-0757f
-0f571
-041fe
-08015
-0fe80
-0c7fe
-08011
-0ff80
-00000
+076fb
+070f1
+02fe4
+0f963
+05d5f
+0fd5c
+0607f
+0a005
+07fa0
+031ff
+0a004
+07fe0
 00000
 0ff00
 00041
@@ -691,34 +715,43 @@
 02ff8
 05dff
 0c0d3
-067fc
-0657f
-0e38d
-0fb94
-0bdb7
-0dcf0
-0ff43
-0ff24
-05000
-00002
-0ffa0
-004ff
-0a004
-0ff8c
-00c00
-0b7fd
-0fdbf
-0efe7
-0fbfb
-09fa0
-01003
+0fe05
+09ff1
+095ff
+08e37
+0fc37
+038bf
+0f0f6
+0ff8b
+0cfe3
+0fd0f
+0fc91
+04000
+00017
 0fd00
-023fc
-080dc
-003fb
+027fd
+00027
+0fc60
+06005
+0bfef
+0edff
+07f3f
+0fb7f
+07efd
+00080
+01fe8
+0011f
+0e406
+0e01f
+0dff7
 0feff
-0dfdf
-0bfdf
+0bfef
+0fdff
+0bfbf
+07bfd
+0dfde
+0ff77
+0f7bf
 0ddfd
 0eff7
 07f7b
@@ -759,167 +792,166 @@
 0ff77
 0f7bf
 0ddfd
-0eff7
-07f7b
-0fddf
-0deff
-077f7
-0bfd2
-01400
-00000
+0eff4
+08500
 00000
 00000
 00000
 00000
 00000
 00000
-000ff
-0088c
-00182
-0dfe0
-011c0
-02ffc
-06c02
-06adf
-0f1e8
-0be79
-0ef92
-075eb
-046a0
-0dec7
-0ecc9
-0117f
-0d5c7
-0fd00
-023fd
-0002b
-0fd01
-07fff
-00000
-0ff08
-0004f
-03fc4
-00013
-02ff8
-0b9ff
-0c2c7
-08dff
-012cf
-0f8cb
-027f9
-0bf87
-0c756
-091fc
-09fe7
-0ffe3
-02210
-00020
-00ff4
-000af
-0f400
-0aff2
-001b0
-019ff
-07f2f
-0fbf8
-0fefc
-0e7d8
-00602
-0ff40
-008ff
-02839
-000df
-0f7f8
-0ffbf
-0eff7
-0f77f
-07bfd
-0dfde
-0ff77
-0f7bf
-0ddfd
-0eff7
-07f7b
-0fddf
-0deff
-077f7
-0bfdd
-0fdef
-0f77f
-07bfd
-0dfde
-0ff77
-0f7bf
-0ddfd
-0eff7
-07f7b
-0fddf
-0deff
-077f7
-0bfdd
-0fdef
-0f77f
-07bfd
-0dfde
-0ff77
-0f7bf
-0ddfd
-0eff7
-07f7b
-0fddf
-0deff
-077f7
-0bfdd
-0fdef
-0f77f
-07bfd
-0dfde
-0ff77
-0f7bf
-0ddfd
-0eff7
-07f75
-0e000
 00000
+0003f
+0c223
+00060
+0b7f8
+00470
+00bfb
+00135
+06ff8
+0f45f
+03fe2
+03df2
+04ebd
+068d4
+01bd8
+0ffc5
+0cc91
+017fd
+05c7f
+0d002
+03fd0
+002bf
+0d017
+0fff0
+0ff08
+0004f
+03fc4
+00013
+02ff8
+0b9ff
+0c2c7
+0fe0c
+0dff1
+02cff
+08cb7
+0fc04
+0ffe3
+037ff
+00a3e
+03b9a
+047fe
+0193f
+0cfff
+0c644
+04000
+0807f
+0a005
+07fa0
+0057f
+0900d
+080cf
+0fbf9
+07fdf
+0c7fe
+0df9f
+0bec0
+03017
+0fa00
+047f9
+041c8
+006ff
+0bfc7
+0fdff
+07fef
+0fdfd
+0fbdf
+0eefe
+0f7fb
+0bfbd
+0feef
+0ef7f
+0bbfb
+0dfee
+0fef7
+0fbbf
+0bdfe
+0efef
+07fbb
+0fbdf
+0eefe
+0f7fb
+0bfbd
+0feef
+0ef7f
+0bbfb
+0dfee
+0fef7
+0fbbf
+0bdfe
+0efef
+07fbb
+0fbdf
+0eefe
+0f7fb
+0bfbd
+0feef
+0ef7f
+0bbfb
+0dfee
+0fef7
+0fbbf
+0bdfe
+0efef
+07fbb
+0fbdf
+0eefe
+0f7fb
+0bfbd
+0feef
+0ef7f
+0bbfb
+0af00
 00000
 00000
 00000
 00000
 00000
 00000
-001fe
-02118
-00182
-09fe1
-011c0
-00ffc
-05500
-0bf48
-0ff90
-037d1
-093fa
-0e758
-05afe
-01583
-019e4
-05969
-0dffa
-0b8ff
-0a004
-07fa0
-0057f
-0a02e
-0ffe0
 00000
+0000f
+0f108
+0c00c
+014ff
+0088e
+0007f
+0e2a8
+005ff
+01a47
+0fc81
+0be8c
+09fd7
+03f98
+0b5fc
+02b06
+033c8
+0b2d3
+0bff5
+071ff
+04008
+0ff40
+00aff
+0405d
+0ffc0
 00000
-0fd73
-11618
+0dedd
+1245a
 00003
 00f00
-00012
-00010
+00013
 00011
 00011
+00012
 0ff10
 00000
 0ffcc
@@ -930,66 +962,70 @@
 00adf
 0f87f
 0ffa0
-0017d
-03edf
-0f8a6
-041ff
-0964f
-0fc54
-04002
-00113
-0fd00
-01ffd
-0001f
-0fc20
-04804
-0f7fd
-0fcbf
-0efeb
-0fc01
-0cfb0
-00405
+0017f
+0c167
+0fe09
+0bff1
+04cff
+0810f
+0fcb2
+07fe2
+0a200
+04022
+07fa0
+003ff
+0a003
+0ff84
+00900
+09eff
+0bf97
+0fdfd
+07fee
+001fb
+0ec01
+0017f
+0a004
+07f90
+03100
+00c11
 0fe80
-011fe
-040c4
-00030
-047fa
-00057
-0f983
-08806
-013c6
-0ff88
-0253d
-01c4c
-017e3
-0ffa0
-0057f
-09c46
-00081
-07f98
-04700
-09ff2
-06eff
-0208f
-00004
-0fc1b
-0fe3f
-094df
-0f1be
-0f79e
+015fe
+060e2
+00184
+0c378
+04a7a
+03898
+02fc7
+0ff40
+00aff
+0388c
+00105
+0fe61
+01c02
+07fc9
+0bbfc
+0823c
+00013
+0fe30
+06ff8
+0fe53
+07fc6
+0fbfe
+0279e
 0e3fe
 037bc
 01fb3
-001f7
-0bd00
-00fd0
-065ff
-0d001
-0b2f8
-04ff4
-0008f
-0f400
-0affc
+003ef
+07a00
+03f41
+097ff
+04006
+0cbe1
+03fd0
+0023f
+0d002
+0bff0
+00000
 00000
 00000
 0ff00
@@ -1001,57 +1037,61 @@
 057fe
 026cf
 0f80c
-058ff
-04002
-0ff87
-09619
-03ff1
-0ebff
-084bf
-05fff
-02910
-04080
-001ff
-04008
-0ff40
-008ff
-01015
-00177
-0fdfc
-0bfef
-0e3fb
-0f39f
-0e020
-007fd
-00023
-0fca1
-09400
-0608f
-0f400
-0aff3
-08720
-0149f
-03bfe
-02114
-0b477
-0ecc1
-037fd
-0002b
-0fc02
-03003
-017fe
-0461f
-0e711
-0c007
-0bb2b
-0fe46
-05ff3
-00ae9
-035b9
-0026a
-01604
-0d705
-0f812
+07fc0
+0e3fd
+0000b
+0fe1e
+05ff0
+043ff
+0804f
+0fc7a
+0ffe1
+02fd7
+0ffca
+04410
+02000
+0ffa0
+0047f
+0a004
+07f88
+00a80
+0bbfe
+0fe5f
+0f7f1
+0ffb7
+0e7ef
+0f010
+003fe
+08011
+0fe50
+0ca00
+03047
+0fa00
+057f9
+0c390
+00a4f
+09dff
+0108a
+05a3b
+0f660
+09bfe
+08015
+0fe01
+01801
+08bff
+0230f
+0f388
+0e003
+0fe27
+0657f
+0c8cb
+0fe61
+05fc4
+0f372
+008d4
+02f04
+0d7c2
+0fc0a
 03fe8
 0015f
 0e801
@@ -1070,60 +1110,60 @@
 0371f
 0e800
 05ff1
-04dcf
-0f259
-04833
-05ff2
-051ff
-09578
-02000
-0705f
-0e801
-03fe8
-0013f
-0e303
-00037
-07fdf
-0dbfe
-0fe3f
-0bf39
-0f601
-080bf
+04dff
+084ff
+0e97f
+0c253
+00daf
+0f928
+0ffca
+0bc20
+000e0
+0bfd0
+0027f
 0d002
-03fcc
-01a00
-00608
-0ff40
-00aff
-00073
-00002
-07a1f
-0f104
-0a7a5
-08ba2
-0d9ff
-0e801
-05fe1
-01180
-0000f
-0f008
-0e00f
-0fe35
-0c376
-05ff2
-004f8
-074ce
-0fa8f
-0c059
-0a7a2
-07ce7
-025fe
-08011
+07fc6
+00600
+06eff
+0bfb7
+0fdfc
+07fed
+0f9fb
+0ec03
+0017f
+0a004
+07f98
+03400
+00c11
 0fe80
-015ff
-08000
-00000
-00000
+015fe
+000e6
+00004
+0c878
+04a7a
+058ba
+02d9f
+0fe80
+015fe
+01118
+00001
+0fe01
+01c01
+0ffc6
+0b86f
+0e97f
+0c813
+0e1e3
+03bff
+08747
+0e03a
+069f8
+04fac
+0e4bf
+0d002
+03fd0
+002bf
+0f000
 0ff08
 00068
 0bfc4
@@ -1137,116 +1177,124 @@
 0c7fe
 01e1f
 0e800
-052fe
-07ffc
-055ba
-03d68
-0937f
-0f102
-0fbbf
-0f93e
-08c05
-0120b
-0fd00
-02bfd
-0002b
-0fc80
-06c04
-07fdf
-0dbfe
-0fe3f
-0bf39
-0f600
-000ff
-0d002
-03fce
-01ac0
-00609
-0fe10
-0e800
-002ff
-0400a
-0f4bf
-0b133
-0538f
-04517
-0ffd0
-002bf
-0c423
-00040
-0bfe1
-011c0
-017fc
-08a03
-01fff
-0206d
-05cb5
-02f63
-0fdd7
-0e61a
-0aae3
-07f07
-0f05f
-0e801
-01fe8
+05ff0
+02bff
+0857f
+0fc55
+0bf87
+0f9a4
+09bff
+08817
+0fc5e
+0ffe4
+0fa30
+02890
+05fe8
 0015f
-0f800
+0e801
+05fe4
+00360
+023fe
+0fedf
+0f7f1
+0ffb7
+0e7ef
+0b000
+007fe
+08011
+0fe70
+0d600
+0304f
+0f087
+04000
+017fa
+00057
+0a5fd
+0899a
+09c7a
+028bf
+0fe80
+015fe
+02118
+00205
+0ff08
+08e00
+0bfe4
+05018
+0fff9
+0037c
+0bd6e
+02ff4
+07fe3
+0f5ff
+01986
+0aab8
+0dfc1
+0fc17
+0fa00
+047fa
+00057
+0fe00
 00000
-0237a
-198de
+081c5
+15940
 00004
 00f00
-0000c
-0000c
 0000d
 0000d
+0000e
+0000e
 0ff30
 0001e
 03fce
 00019
 04ff8
 0b67f
-0c446
-0aef7
-0afee
-0ffc6
-037fe
-03922
+0c447
+0fe06
+0bff0
+05eff
+084bf
+0fc27
+07fe3
+01bff
+01c92
 030c0
-07bcf
-0f400
-079fa
-09834
-0f251
-0ff40
-00dff
-01830
-0001f
-0f258
-0fc7f
-00e00
-007fa
-0003f
-0f9c4
-06004
-017f9
-08470
-00bff
-01b01
-0fda7
-0fca4
-0bfa7
-04239
-0c4ee
-03f05
-0cb42
-0fcfc
-0ff11
+0f79f
+0e800
+0f3f5
+03071
+0e4a3
 0fe80
-011fe
-08015
-0ff80
-00000
+01bfe
+03060
+0003f
+0e4b1
+0ff18
+0ffc7
+0000f
+0f400
+07ff3
+088c0
+0082f
+0f308
+0e017
+0fe36
+003ff
+0c4d3
+0fe52
+05fd3
+0c139
+0ff0c
+09dc7
+0fc60
+0b968
+05f9f
+09fe2
+03fd0
+0023f
+0d002
+0bff0
 00000
 0ff00
 00065
@@ -1255,46 +1303,50 @@
 00ff8
 086ff
 0c32b
-0fa4d
-0ff8d
-0bffc
-035f5
-0457f
-07bff
-014d8
-0c00e
-0d029
-07ff4
-0008a
-07855
-07351
-0ff40
-00eff
-02033
-0001f
-0f258
-0fc7f
-00e00
-007fa
+0fe1e
+05ff0
+00dff
+08dbf
+0fc35
+0fe52
+0bfe3
+0fbff
+014dc
+0c01d
+0a052
+0ffe8
+00114
+0f0aa
+0e6a3
+0fe80
+01dfe
+04066
 0003f
-0f804
-06002
-037fc
-0a13f
-0ce23
-0800e
-0b42d
-007fc
-03dba
-0273e
-0f720
-094ed
-0fa74
-01fa7
-0fd00
-02bfd
-00023
-0ff00
+0e4b1
+0ff18
+0ffc7
+0000f
+0f400
+07ff0
+008c0
+0046f
+0f942
+07f9c
+04700
+01fcd
+00be0
+07f5b
+0a273
+0ef7d
+004b7
+06fe3
+0a0fd
+03fe8
+0015f
+0e801
+01ff8
+00000
+00000
 00000
 0ff00
 00020
@@ -1304,49 +1356,53 @@
 0417f
 0c4c3
 0fe28
-045f7
-07fe1
-0cfcf
-0b5ff
-0140f
-0f890
-0ffcc
-06fca
-08066
-00077
-05fe8
-00134
-0f2b1
-06d55
-067fd
+05ff0
+00bff
+083ef
+0fc39
+0ffe0
+0dfd5
+0ff14
+00ff8
+090ff
+0cc6f
+0fe22
+0a019
+0801d
+0d7fa
+0004d
+03cac
+05d55
+059ff
+0400f
+0ff28
+03600
+01ff2
+058ff
+08c7f
+0e380
+007fa
 0003f
-0fca0
-0d800
-07fc9
-063f1
-0fc38
-0001f
-0e800
-0ffe1
-01180
-0307f
-0e011
-0c02f
-0fcad
-084d9
-07fcb
-05393
-0e9bb
-01df2
-00ac7
-0cb4f
-0bead
-017f5
-01fe8
-0011f
-0e801
-05ff8
-00000
+0f844
+0600c
+01ff8
+00470
+00bff
+02b61
+03d2f
+0f96a
+07e9f
+0f1bf
+047ef
+020ac
+07fad
+03efa
+0b85f
+0d47f
+0a004
+07fa0
+0057f
+0e000
 00000
 0ff08
 00043
@@ -1355,59 +1411,63 @@
 09ff8
 094ff
 0c27b
-0cae0
-0b51f
-093e3
-0fb1f
-0f0d0
-0e4f3
-0ffe2
-0efff
-02c70
-01980
-09dd7
+0fe11
+05ff0
+030ff
+081d7
+0fc04
+0ffe1
+013ff
+0043f
+0f85c
+07fc3
+04393
+0cfff
+08bbf
+0fcb1
+0c066
+004ee
+0bfd0
+002a7
+0eb60
+054b6
+0dffa
+00087
+0f981
+0c800
+0ff92
+0c7fc
+063ff
+01c00
+03fd0
+001ff
+0c423
+00052
+07fc2
+02380
+02ff8
+0dc0d
+0c7ff
+09677
+05372
+0ae7c
+0d033
+0f77f
+0e2dd
+0ff17
+09d0f
 0fa00
-054fd
-06c0a
-096db
-0ff40
-010ff
-03039
-0001f
-0f258
-0fc7f
-00e00
-007fa
-0003f
-0f884
-0600a
-04ff8
-04470
-005ff
-01b81
-0a9ff
-0e59d
-06938
-0d63e
-0680c
-0f9df
-0f8b7
-07fc5
-0e743
-0fe80
-011fe
-08015
-0ff80
-00000
-00000
-0711f
-17bb2
+047fa
+00057
+0fe00
+02050
+1f759
 00005
 00f00
 0000a
-0000a
-0000a
-0000a
+0000b
+0000b
+0000c
 0ff30
 0002b
 0bfce
@@ -1416,38 +1476,38 @@
 028ff
 0c5a3
 0fe39
-0181c
-01f17
-0fe40
-03ff2
-04f12
-02820
-05ff4
-0007f
-0f400
-07ff3
-08360
-000cf
-0f303
-0800b
-0fe26
-0c0be
-01bfe
-04305
-0bafd
-027f3
-0def7
-0c4f9
-0d52f
-0804b
-0f89f
+01ff0
+040ff
+0861f
+0fc19
+07fe4
+003ff
+024f1
+02284
+017fd
+0001f
+0fd00
+01ffc
+0e0d8
+00033
+0fcc0
+0e002
+0ff89
+0b05f
+0f146
+0ff90
+0c16f
+0e7fc
+04fe7
+0bdef
+0fc84
+0f9d5
+02f80
+08bf8
+09ff4
+0008f
 0f400
-08ff4
-000af
-0fc00
-00000
-00000
-00000
+0affc
 0ff00
 0004a
 0ffce
@@ -1455,37 +1515,41 @@
 01ff8
 087ff
 0c113
-0ec7f
-0c372
-04ffc
-0516b
-094ff
-08cdf
-0fc7a
-0c006
-00017
-0fa00
-047fa
-00047
-0f801
-0b000
-027fc
-09bbf
-0ce0e
-0005e
-0349c
-097fc
-04b3c
-01577
-085fc
-0b4df
-0dffc
-0c47f
-02f0b
-0fe80
-015fe
-08011
-0ff80
+0fe17
+01ff0
+0dcff
+0814f
+0fc51
+07fe0
+06ea7
+0fc66
+0ffe3
+0d600
+06001
+07fa0
+0047f
+0a004
+07f80
+01b00
+0027f
+0c9bb
+0fce0
+0e005
+0fcd2
+07d2f
+0f896
+07fc4
+00b9d
+0e17f
+0e32d
+037f7
+0ff31
+01fcb
+0c2ff
+0a005
+07fa0
+0047f
+0e000
 00000
 00000
 0ff00
@@ -1497,36 +1561,40 @@
 0c33f
 0fe35
 01ff0
-08ee0
-07e4d
-0afc3
-096a9
-0ff23
-0bff8
-0c68a
-0162c
-007fa
-0004f
-0fa00
-04ff8
-041b0
-00c1f
-0f801
-0c001
-0ff2e
-0601e
-087fe
-04a87
-0bb3c
-0b158
-0cf31
-0e0fd
-009d3
-0f83f
-0f400
-08ff4
-000af
-0fc00
+08eff
+0860f
+0fc2a
+07f97
+0fe14
+07ad5
+03fe4
+077ff
+018d1
+042c5
+081fe
+08013
+0fe80
+013fe
+0106c
+00307
+0fe00
+07000
+07fcb
+0980f
+0f890
+0ffc9
+050f7
+0f4fd
+062b9
+09ff1
+018ff
+0881f
+0a13a
+07fc3
+0ff40
+008ff
+0400a
+0ffc0
 00000
 0ff08
 00027
@@ -1535,17 +1603,22 @@
 07ff8
 0907f
 0c093
-0f8ff
-0f1a8
-04736
-055df
-0f88f
-07f47
-0b1fd
-0b7ec
-0ffe6
-05200
-01050
+0fe1c
+0fff1
+0a8ff
+0808f
+0fc13
+07fe0
+055fd
+07fe2
+03dff
+00f1f
+0e8ff
+0c6db
+0fe36
+07ff3
+02900
+00828
 04ffa
 00057
 0fa00
@@ -1555,27 +1628,30 @@
 0fc20
 0e000
 0fb60
-01cf7
-0f6aa
-0bc36
-0f61f
-02ff8
-0684f
-063ac
-09be2
-0bfd0
-0023f
-0d002
-0bff0
+039ef
+0ed55
+07fc4
+01b7b
+00f97
+0fc34
+027b1
+0d64d
+0f15f
+0e801
+01fe8
+0015f
+0f800
+00000
+00000
 00000
-0e7cc
-1cc8a
+09a78
+1a563
 00006
 00f00
-00009
 0000a
 0000a
 0000b
+0000b
 0ff30
 0004f
 03fce
@@ -1583,114 +1659,122 @@
 0fff8
 0c1ff
 0c14f
-0e27f
-0c25a
-077f5
-07fc6
-0e7fe
-06222
-0c08c
-00bfe
-0800f
-0fe80
-00ffe
-070fc
-00181
-0ff30
-08000
-03fe4
-03c33
-0eff9
-06a73
-0fc5a
-03a1e
-0584f
-025f5
-05f37
-0c8d0
-07fa0
-0047f
-0a005
-07fe0
+0fe14
+09ff0
+096ff
+08177
+0fc1e
+0bfe3
+073ff
+03112
+0c098
+017fd
+0001f
+0fd00
+01ffc
+0e1f8
+00307
+0fcc2
+00000
+0ff90
+0f0d7
+0bfe5
+0a9fb
+0ff96
+08f83
+0fac4
+0f25f
+0f16a
+0f9be
+04683
+0fd00
+023fd
+0002b
+0ff00
+00000
 0ff00
 00034
 0bfce
 00009
 08ff8
 07e7f
-0c02c
-0fff0
-086ff
-08a7f
-0e5ff
-08817
-0fc4a
-0bfe4
-093ff
-026d0
-02000
-0827f
-0a004
-07fa0
-0047f
-0803f
-000a0
-0bfe4
-0c1fe
-07100
-0027d
-0a84b
-057fc
-04926
-02d5d
-0ffc6
-093e4
-006f2
-05ea7
-093ce
-07fa0
-0057f
-0a004
-07fe0
+0c02f
+0fbfe
+010df
+0f14f
+0ff83
+02ffc
+040bf
+0e255
+0ff24
+09ff9
+03682
+00008
+027fa
+00047
+0fa00
+047f8
+003f0
+00a0b
+0fe4c
+01fe7
+01000
+027da
+084ea
+0bd26
+0c5ab
+0bff8
+0d27c
+080de
+04bd4
+0f279
+0cff4
+000af
+0f400
+08ffc
 0ff00
 0002e
 07fc2
 00013
 0bff8
 0a27f
-0c1ed
-0eaff
-0c51f
-0fe0e
-041bf
-007b7
-0fdbf
-0d5ff
-091f8
-0a001
-082ff
-04009
-0ff40
-009ff
-0087e
-00082
-0ff00
-08001
-07fe6
-06c0b
-00ffc
-09b32
-07c0e
-00f5a
-0dfa8
-0f75e
-03389
-0e06a
-07fd0
-0023f
+0c1ef
+0fe03
+0dff0
+00dff
+08a3f
+0fc1c
+086ff
+08307
+0fc26
+0ffb7
+0fabf
+0f23f
+02800
+060bf
 0d002
-0bff0
-00000
+07fd0
+0027f
+0c21f
+08020
+0bfc0
+02000
+05ff9
+09b03
+0c1ff
+09367
+0a7f8
+03e1f
+0cdaf
+0fc8f
+0f89d
+078ce
+02781
+0a9ff
+04008
+0ff40
+00aff
+0c000
 00000
 0ff08
 00027
@@ -1703,39 +1787,39 @@
 05ff1
 03bff
 08c3f
-0b5c9
-05023
-0fc8c
-05ffc
-083fd
-08f99
-01008
-0385f
-0f400
-0aff4
-000af
-0f107
-0e000
-057f8
-04400
-003ff
-032e0
-0bc6f
-0fe5d
-05a54
-0febe
-09f76
-0dd52
-0ce42
-07e5e
-09dfe
-08011
+0fc26
+0bf4b
+0f043
+0ff86
+04797
+0ff20
+0fff8
+098f9
+09100
+0870b
 0fe80
-015ff
-08000
-00000
-00000
-00000
-0c40c
-14202
+015fe
+08015
+0fe20
+0fc00
+015fe
+01100
+000ff
+0ccb8
+02ff9
+00dff
+0cbab
+0e2b7
+0fe7e
+03eed
+0f6a9
+06e42
+07fe2
+0afc7
+07fa0
+0047f
+0a005
+07fe0
+06434
+1a2f7
 20000
diff --git a/tests/cases/lanes.link.hex b/tests/cases/lanes.link.hex
index c29a329..fc2058a 100644
--- a/tests/cases/lanes.link.hex
+++ b/tests/cases/lanes.link.hex
@@ -12,7 +12,7 @@
 0f905
 06ff8
 07cec
-0cc0a
+0cc0c
 0bae4
 07fa0
 0067f
@@ -36,31 +36,31 @@
 0f0ca
 0ff99
 0f7fc
-05bb4
-05c2e
-0838f
-0b2d8
-0c45f
-0d4c9
-08993
-01ad8
-04085
-0ff40
-00cff
-0400d
-0ff08
-05501
-07fe0
-013ff
-0136f
-0f91a
-072bd
-00e4e
-0b625
-05d90
-03fd0
-0033f
-0f000
+05bbe
+017c5
+0f81f
+03ecb
+0d1c8
+0dfa9
+09313
+02635
+0b082
+017fd
+00033
+0fd00
+037fc
+02154
+005ff
+0804f
+0fc4d
+0bfe4
+069ca
+0f439
+03ad8
+09576
+040ff
+0400c
+0ffc0
 00000
 00000
 00000
@@ -69,78 +69,78 @@
 03dff
 0078f
 0f87a
-06bed
-0e1cb
-05e59
-0ffd0
-002ff
-0c203
-0c04e
-0ff8a
-027fc
-096ba
-0de6f
-04f63
-022d5
-068bf
-0e801
-09fe4
-004c0
-0217f
-0c60a
-0000f
-08b7f
-0c283
-0fe15
-0d4ff
-0e285
-07fc5
-097d1
-0af75
-0f6df
-01ffd
-00029
-094ff
-0d002
-0ffc8
-00e40
-0027f
-0c243
-0fe20
-0dc1e
-05ff9
-041f0
-0058e
-0a3ff
-00ac7
-07fe2
-07cef
-06e5e
-0cffa
-0005e
-09d59
-0b0db
-007fa
-00067
-0f883
-04807
-0f7fc
-078bf
-0e6dd
-0aaea
-07699
-01b7c
-09c98
-04ff1
-08740
-01400
-0ffa0
-006ff
-0c463
-0fe43
-05fe8
+07cfb
+07872
+0d796
+07ff4
+000bf
+0f080
+0f013
+0bfe2
+089ff
+025ae
+0b79b
+0d3d8
+0c8b5
+09a2f
+0fa00
+067f9
+00130
+0085f
+0f182
+08003
+0e2df
+0f0a0
+0ff85
+0753f
+0f8a1
+05ff1
+065f4
+06bdd
+07db7
+0c7ff
+0400a
+0663f
+0f400
+0bff2
+00390
 0009f
-0f800
+0f090
+0ff88
+03707
+097fe
+0507c
+00163
+0a8ff
+0c2b1
+0dff8
+09f3b
+0db97
+0b3fe
+08017
+0a756
+06c36
+0c1fe
+08019
+0fe20
+0d201
+0fdff
+01e2f
+0f9b7
+07caf
+0c9da
+06475
+0f272
+0613f
+0c61d
+00050
+003fe
+0801b
+0ff11
+08ff9
+00d7f
+0a002
+07fe0
 00000
 00000
 00000
@@ -149,68 +149,68 @@
 0bdff
 00faf
 0f8eb
-06cf5
-0f859
-03818
-03446
-0ff40
-00cff
-0081d
-0001f
-0f094
-0ff87
-0a6ff
-00efc
-0f66b
-0b7fd
-0002f
-0fc61
-05c05
-0bfc0
-01640
-00ff8
-04905
-0ff10
-08ff8
-0cd71
-07fe5
-0d1c3
-0c671
-0f1fa
-0b4f7
-0e1ee
-0cdca
-0f7fd
-0002e
-03430
-05fe8
-001bf
-0e30e
-00008
-0bfe1
-085fe
-000e6
-001ff
-0c58b
-0fcc1
-0cc04
-002f7
-0fbfe
-02adc
-057fc
-0593f
-0e529
-0ff22
-0cff9
-0435d
-0f45e
-0f7fd
-00017
-0fd00
-023fd
-00017
-0ff00
-00000
+07d3d
+07e16
+04f06
+00d11
+0bfd0
+0033f
+0c207
+04007
+0fc25
+03fe1
+0e9f7
+0f0ef
+0cf66
+0bb7f
+0d002
+0ffc6
+015c0
+05bfc
+00164
+000ff
+08490
+0bfe2
+011ff
+019ae
+02ffc
+0ba38
+07e67
+01fcf
+0d5e3
+0dfc7
+0db37
+02bdf
+0f400
+0b8d0
+0c17f
+0a006
+0ff8c
+03800
+022ff
+08617
+0f803
+09807
+0ff16
+02ff3
+00730
+0100e
+0eff7
+0fc55
+0bf2b
+0fe2c
+09ff2
+094ff
+09167
+0fca1
+0bb7f
+085ef
+07fd0
+0017f
+0d002
+03fd0
+0017f
+0f000
 00000
 0ff00
 01100
@@ -219,89 +219,89 @@
 0fcc0
 04c02
 0ff99
-00765
-0bff0
-068ce
-0ffe1
-08955
-0c385
-0e7d5
-0d589
-06dfe
-010b1
-084ff
-0f400
-0dff4
-000bf
-0f202
-00001
-0fe10
-04401
-0ffc7
-0a3df
-0f390
-0ff8c
-0f6bb
-0ff30
-0ed6f
-025bb
-0e632
-0faeb
-06c16
-04e86
-0462c
-00418
-040ff
-0d003
-044ff
-0400d
-0ff10
-03800
-01ff0
-09eff
-088b7
-02f9f
-0ff19
-0cff9
-0ad6f
-07b9e
-03b2b
-0698d
-093ff
-00047
-00081
-00827
-0fe36
-01fe8
-0023f
-0f32e
-0cf72
-0fb4c
-02d9e
-02624
-0285f
-0e801
-0bfe6
-00de0
-02a7f
-0e199
-0fe30
-0e402
-0ffc5
-0b98f
-0ff88
-09637
-0fe41
-094fc
-02bde
-0163f
-0fa00
-037fa
-0004f
-0fe00
-00000
-0bf1f
-1a522
+0077a
+0dff8
+0347b
+0bff8
+06272
+0be3c
+05fbe
+0af96
+026b7
+0f842
+0c613
+0ffd0
+0037f
+0d002
+0ffc8
+00800
+007f8
+04110
+007ff
+01e8f
+07fce
+043fe
+033df
+03bff
+030ed
+06fd2
+0ddfd
+08cbf
+09dad
+0c2c9
+0d0c8
+0c580
+08308
+01ffa
+00068
+09fe8
+001bf
+0e207
+00003
+0fe13
+0dff1
+016e5
+0f3ff
+0e339
+0ff35
+0adef
+073c7
+0656d
+031b2
+07fe0
+008e0
+01021
+004ff
+0c6c3
+0fd00
+047fe
+065d9
+0ee5f
+06985
+0d3c4
+0c485
+00bfd
+00037
+0fcc1
+0bc05
+04ffc
+0333f
+0c61c
+0805f
+0f8b7
+03cff
+0f889
+079bf
+0f20c
+0a7e1
+06ef0
+0b1ff
+0d001
+0bfd0
+0027f
+0f000
+06297
+119ea
 00002
 00b00
 00015
@@ -328,116 +328,116 @@
 0aff9
 08d7f
 0c253
-031e3
-0cd7a
-0eb3b
-06273
-0cdbe
-04db0
-0ffe8
-00140
-006ff
-03836
-0007f
-0d003
-077fc
-0633f
-0e5e5
-090e4
-0345c
-06ccc
-04c08
-0617f
-0d003
-07fc6
-01340
-02dff
-01d4f
-0f9b7
-0697a
-0cdc6
-036e7
-01322
-0003f
-0f400
-0dff3
-005e0
-007df
-0f092
-0ff38
-06000
-03fe2
-03407
-03ffe
-034dc
-0dff9
-08662
-0e5f6
-072d8
-07572
-0e0f4
-0d2ff
-0a005
-0c0c5
-08807
-0fd00
-037fc
-081c4
-001df
-0f174
-0ff96
-0478b
-0f1b4
-09ff4
-0007f
-0fc00
-00000
+0d8f1
+0fb5e
+0be67
+06e4e
+079b7
+0c9b6
+01ffd
+00028
+000df
+0e706
+0c00f
+0fa00
+06eff
+08c67
+0fcbc
+0bd0f
+0a1e1
+071b3
+03130
+02185
+0ff40
+00dff
+0184d
+000b7
+0fc75
+03fe6
+0ddf1
+07f33
+0718d
+0d9c4
+0c880
+00ffd
+00037
+0fcc1
+07801
+0f7fc
+024bf
+0ce18
+0000f
+0f88d
+001cf
+0ff8d
+03737
+0fe61
+098be
+0bece
+05b0e
+0ae5c
+01e9a
+05ff4
+000b8
+018b1
+000ff
+0a006
+0ff90
+03880
+03bfe
+02e9f
+0f2c8
+0f17e
+03789
+0ff40
+007ff
+0c000
 0ff18
 0004e
 07fe1
 0a3ff
-008de
-01e1d
-079a1
-0ffa0
-0047f
-09011
-0003b
-0fe16
-09ff1
-040f0
-07a7b
-077ff
-0c40a
-08028
-03e8b
-0ff14
-0a77f
-0e4d4
-0aed7
-0fd00
-033ab
-0d2da
-0c4b1
-07a20
-0bfe8
-001bf
-0e009
-02003
-0fe09
-05ff0
-08eeb
-0df86
-05adb
-0fe80
-015fe
-010ea
-000ef
-0f83f
-07fa0
+008df
+0f831
+0ffc1
+00f9f
+068ff
+0d002
+03fc8
+00880
+01dff
+00b4f
+0f8a0
+0783d
+03dbb
+0ffe2
+00540
+0141f
+045ff
+08a53
+0bff2
+06a57
+06bfe
+08019
+0d5e9
+06d62
+058dd
+0105f
+0f400
+0dff0
+00490
 001ff
-0e000
-00000
+004af
+0f847
+075ef
+0c32d
+06dff
+0400a
+0ff08
+07500
+077fc
+01fbf
+0d000
+0fff0
 00000
 00000
 0ff18
@@ -448,83 +448,83 @@
 033ff
 0c08f
 0fe08
-0b7af
-0fd00
-00f78
-07fd0
-001bf
-0c404
-0404b
-0fe37
-01ff3
-03ccf
-0733b
-08c56
-08626
-04447
-0f940
-0e00a
-01ffc
-0027f
-0d003
-07fe0
-0ddff
-00c0c
-0dc7a
-03365
-07ffa
-00057
-0f902
-02003
-0ff00
-08ff8
-0a47f
-0c963
-0a7ea
-0f436
-031ff
-0e309
-0a00b
-09063
-0ff13
-0807f
-0e479
-0fe80
-019cc
-0f3f9
-0fa97
-0eee9
-08dfe
-08019
-0fe30
-0b802
-001ff
-00b6f
-0f8a9
-07f9c
-02f80
-0183f
-060ff
-0e23d
-033ff
-022a8
-01e6e
-00f0b
-0172a
-0ed38
-0703f
+0bfdf
+0f02b
+0ff40
+003ff
+08178
+0ffa0
+0037f
+08808
+08097
+0fc6e
+03fe6
+079ef
+07d9f
+06395
+0a189
+09111
+0fe50
+03802
+087ff
+0009f
+0f400
+0dff8
+0377f
+0c303
+0dbe7
+0e1db
+02bff
+0d002
+0bfc8
+01100
+01ff8
+0047f
+0c523
+0fe4b
+01d3f
+057a1
+0b18f
+0ff18
+04d00
+05c8a
+03ff1
+03807
+0fe47
+09fe8
+0019c
+0cf3f
+09fa9
+07eee
+098df
 0e801
-08de8
-095fe
-08019
-0ff80
-00000
-00000
-0b974
-1e9ad
+09fe3
+00b80
+0201f
+05bfe
+02a5f
+0e70b
+0e006
+00fd8
+03ff8
+08f4c
+0ffc8
+0ab07
+09b83
+0c2c5
+0cabb
+04e1c
+00ffa
+00063
+07a25
+07fa0
+0067f
+0e000
+0e9a2
+10f79
 00003
 00b00
-00011
+00012
 00013
 00000
 00016
@@ -536,142 +536,146 @@
 02aef
 0f820
 0ffc1
-0cbb7
-0fe1c
-009d3
-0469f
+0cbfe
+007bf
+0f0e0
+0cfc7
+08f8f
+0fd00
+01afc
+07c32
+0c7fe
+08017
+0fe60
+01e02
+07f7f
+0c1a3
+0fe19
+09f1f
+08f8f
+04be9
+05ffa
+0005f
+0f941
+0e00a
+0ff8d
+0e7fc
+0cf3d
+0afc0
+0f4f9
+0da78
+098b0
+0417f
+09824
+0003f
+0e801
+0a8f3
+07fc2
+01b97
+07e79
+0e76f
 0fa00
-035f8
-0f065
-08ffd
-0002f
-0fcc0
-03c04
-0feff
-08347
-0fc33
-034f0
-0e9c9
-07d2b
-0ff40
-00bff
-0283c
-0015f
-0f1bc
-0ff99
-0e66b
-0a0d9
-0e3b4
-0f131
-06082
-0ff30
-04800
-07fd0
-00351
-0ff04
-06ff8
-04372
-0efcf
-03ced
-0ff40
-00aff
-02858
-00008
-0f8df
-0e10b
-06017
-0fc4d
-0177f
-0f1e6
-0b1ff
-09c24
-0dea7
-0675b
-06efa
-0fc86
-00b6a
-0a4ff
-0d003
-026c5
-000ff
+057f9
+042c0
+00047
+0c6ff
+0085b
+000bf
+0e268
+0bbff
+08f35
+08ffc
+0e126
+0fe4e
+0cfcd
+0b77d
+07e43
+006b5
+0527f
+0e801
+09362
+080ff
 0400d
 0ffc0
+00000
+00000
+00000
 0ff08
 0002f
 03fe0
 0a3ff
 0065f
-02eb9
-067b7
-0fd00
-023fc
-00058
-004fb
-0fe33
-05ff2
-0fecb
-0f21f
-0f181
-0b002
-0a683
-0ffc7
-07257
-0fe6d
-090ba
-08c7e
-0aa12
-0d20c
-077fd
-00035
-0c65e
-02c10
-03fe8
-001bf
-0e605
-0e01d
-0ff0e
-0aff8
-0d669
-07437
-071bf
-0e006
-0e023
-07162
-0ffc5
-04a4f
-0fc98
-082e8
-07fd0
-0033b
-05d4d
-05c5c
-00b91
-03fd0
-0033f
-0cc12
-00000
-07fc5
-02bfe
-04a9f
-0e509
-08007
-053ff
-0008e
-06ffe
-00eda
-05ff8
-06f5b
-0ecc4
-0e9b9
-0bad6
-0488e
-0ffa0
-00626
-05ff4
-000bf
-0fc00
-00000
-00000
+0f822
+0fcf5
+0dfaf
+0fa00
+047f8
+000b0
+009f7
+0fc66
+0bfe5
+0fdeb
+0fd0f
+0f8c0
+0d801
+0c9b0
+0fff1
+0dc95
+0ff9b
+0642f
+0c8c7
+0fca8
+04b48
+031df
+0f400
+0db19
+078b0
+040ff
+0a006
+0ff98
+01780
+077fc
+03abf
+0e359
+0f17e
+00ddc
+06ff8
+001b8
+0095c
+058bf
+0f152
+093ff
+02620
+0ba1f
+0f400
+0ced7
+05357
+01702
+0e44f
+0f400
+0cff3
+00480
+0001f
+0f14a
+0ff92
+0a7f9
+04260
+001d4
+0ffc0
+0239b
+0ff83
+0b697
+0fe1b
+0d6ff
+04c4e
+09b9b
+0b564
+0896f
+0fa00
+06265
+0ff40
+00bff
+0c000
 0ff38
 00300
 0eff8
@@ -683,85 +687,85 @@
 0b7fe
 01a1f
 0e601
-02024
+02026
 0fff8
 0c356
-0e4ff
-0e399
-05e6f
-0fe6a
-010d1
-0e87f
-0e801
-0517a
-04c7b
-04c98
-0ebed
-022c7
-0ffa0
-00645
-0830b
-0fd00
-037fc
-0c0d0
-0020b
-0fb9f
-0e406
-0e027
-0fc73
-001af
-0ff8b
-0d6d7
-0fe56
-057b8
-05cce
-01ede
-0829e
-0e66c
-0c8ce
-07fd0
-0031f
-08507
-0fd00
-037fc
-0a154
-000ff
-08057
-0fc52
-0bfe4
-0d9d6
-0f63a
-05b38
-0f73f
-0e70b
-0c013
-07187
-0ff0b
-02ff4
-000cf
-0f897
-07f84
-03100
-05d3e
-0eaff
-0c5cb
-07ffe
-05312
-0fc1c
-09f0b
-00f6e
-08d79
-0e4ff
-0d003
-021dd
-081fe
-08019
-0ff80
-00000
+0fa7f
+0f1cc
+0afdb
+0ff9a
+0843c
+03f83
+0ff40
+00acb
+0f898
+0f699
+039d7
+0ea45
+08fff
+0400c
+08b06
+017fa
+0006f
+0f981
+0a004
+017f7
+03fc8
+00dc0
+04ff8
+0e603
+05fff
+017ad
+0affc
+0acaf
+07c5c
+0cf8f
+06fc0
+0c7b9
+09b32
+0339f
+0f400
+0c7e2
+083fe
+0801b
+0fe50
+0aa00
+07fc0
+02bfe
+0295f
+0f26c
+0eb7b
+01d2d
+09c7b
+09ff3
+085e0
+00ab8
+0c3ff
+08597
+0fa00
+067fc
+04bbf
+0c218
+0802e
+09f75
+07fe2
+0e5bf
+0ff29
+0897e
+00e4f
+08587
+0b746
+0bcf2
+07fe8
+00190
+0eec0
+0ff40
+00cff
+0c000
 00000
 00000
-02982
-16b6d
+0a5b7
+18ae6
 00004
 00b00
 00014
@@ -775,76 +779,76 @@
 09af7
 0f880
 0400b
-0a6f6
-09bff
-0146b
-04ffc
-098a2
-0fd5b
-05f43
-033b3
-08da5
-00d1a
-01b9f
-0f400
-0d6a1
-085fe
-0801b
-0fe40
-04600
-089e3
-07f3b
-07777
-00e5c
-014db
-0fe80
-017fe
-00064
-0015f
-0e106
-06007
-0fc73
-03fe0
-011ff
-0360f
-0f888
-068bf
-0f208
-0d4f8
-03ff2
-08370
-00ad3
-0c4fa
-04387
-0ff8d
-0c2ed
-02ffc
-0cba6
-0dfe7
-071ac
-07370
-011ec
-06301
-015ff
-0400d
+0f1bd
+0f1bf
+0f146
+0b4ff
+0c98a
+02fd5
+0d5f4
+0333b
+038da
+050d1
+0a1b9
 0ff40
-00ca3
-08793
-0081f
+00daa
+0185f
+0e801
+0bfe4
+00460
+0089e
+037f3
+0b777
+070e5
+0c14d
+0bfe8
+0017f
+0e006
+04015
+0fe10
+06600
+07fc7
+033fe
+0011f
+0f360
+0ff88
+087c2
+0ffc8
+023e4
+0f83f
+0f283
+0700a
+0d3c4
+0fa43
+087ff
+08dc4
+0ed2f
+0fccb
+0a6df
+0fbb8
+0da3e
+0dc04
+07e8c
+06032
+0bfe8
+001bf
+0e801
+09470
+0f261
+003ff
+0400d
+0ff10
+06600
+005ff
+017af
+0f963
+078df
+01bc2
+0e0e5
+05dc1
+0821f
 0fa00
-06ff8
-08330
-00017
-0fc5e
-0bfe5
-08d86
-0e1b4
-05c1c
-0abb8
-03021
-0ffa0
-006ff
-0e000
+06ffe
 00000
 00000
 00000
@@ -859,29 +863,29 @@
 057fc
 031bf
 0e47d
-08fcc
-0e8f3
-077f3
-0f1e8
-0db17
-06b98
-065ff
-0a005
-089fe
-08019
-0fe70
-01a01
-06ff8
-0b97f
-0caeb
-0c4f8
-0bdce
-02e2f
-0fcc0
-05803
-08112
-00ff9
-0817f
+0e7e6
+07e1e
+06fbf
+03f9e
+08db1
+076b9
+0865f
+0fa00
+0589f
+0e801
+09fe7
+001a0
+016ff
+08b97
+0fcae
+0bc4f
+08bdc
+0e2e2
+0ffcc
+00580
+03811
+020fa
+0c17f
 0703d
 0bff4
 000de
@@ -902,104 +906,104 @@
 0a006
 0ff9c
 01980
-0037c
-0df33
-00706
-07af4
-0ff84
-01e00
-049df
-0e801
-05ff0
-07cff
-087c6
-0eeee
+0036b
+07ccc
+01c19
+0ebd3
+0fe10
+07801
+0277f
+0a005
+07fc1
+0f3fe
+01f1f
+06eee
 01d16
 0659f
 0fd00
 02ffc
 0e128
 0021f
-0fc15
-03fe1
-025fe
-0309c
-0025d
-0fa9f
-0fc67
-036ff
-0cbb2
-07c86
-01c75
-0b51f
-0f400
-0a88c
-07c5b
-0f120
-07fa0
-006ff
-0e000
+0c9ff
+0092f
+0f184
+0e012
+0efd4
+0ffe3
+039b7
+0fe5d
+093fa
+0187c
+0eb79
+01ff4
+000ac
+08c7c
+05bf2
+040ff
+0400d
+0ffc0
+00000
 00000
 0ff38
 01201
 07eff
 08877
 0fc7f
-0b7fc
-00e26
-0a5ca
-099e0
-07fa0
-0067f
-08411
-0007f
-07fc3
-00bfe
-02a9e
-00f87
-0c5af
-03d98
-0e57f
-0a006
-07f8c
-01900
-00ff8
-0617f
-0c59b
-0c9c2
+0beff
+00389
+0a973
+02678
+01fe8
+0019f
+0e104
+0401f
+0dff0
+0c2ff
+08aa7
+083e1
+0f16b
+0cf66
+03abf
+0d003
+03fc6
+00c80
+007fc
+030bf
+0e2cd
+0e4f8
+0bc3f
+0f003
+09002
+0dfaa
+0ffc1
+0c1df
+0f868
+043f7
+093e1
+0ff40
+00caf
+097fc
+04100
+000b7
 0d1ff
-0801c
-08016
-0fd57
-0fe0e
-00eff
-0c342
-01e78
-09a3f
+0c71a
+01ff9
+0ab2b
+0e3ff
+0e151
+0f07f
+0f13c
+0b6f5
+0e37d
+0b9bd
+078da
+0b1b1
+0c0b6
+00bff
 0e801
-095e2
-0ff88
-02000
-016fa
-03ff8
-0e343
-0ff35
-06569
-0fff0
-0a8d0
-0ffe2
-0796d
-0b78d
-0f6d6
-0f5e3
-06ac6
-0c702
-0d82f
-0ffa0
-00683
-0fd00
-05bff
-00000
-06017
-1c166
+0a0ff
+04016
+0ffc0
+0d09e
+1a5f3
 20000
diff --git a/tests/cases/smoke.link.hex b/tests/cases/smoke.link.hex
index fb1caba..f22935e 100644
--- a/tests/cases/smoke.link.hex
+++ b/tests/cases/smoke.link.hex
@@ -9,99 +9,99 @@
 03f7f
 0c3f3
 0fe3d
-0dbfd
-0bdfd
-00b9a
-03240
-0ff40
-00cff
-02822
-0003f
-0c008
-0c001
-01ff0
-0b6ff
-087c7
-0fc52
-03fe3
-08977
-0adbd
-0d9d4
-0e05e
-0c8c7
-06acc
-095e2
-08c2f
-0f400
-0cff4
-000cf
-0f284
-01003
-0fc01
-00800
-0003f
-0e13d
-0ff0a
-02ff8
-0987f
-0c4b3
-09b73
-0d5b1
-0d7d3
-0a356
-06ba9
-0b2eb
-03fe8
-00165
-0ff40
-00cff
-00054
-00045
-0ff0c
+0df7f
+06f7f
+042e6
+08c90
+03fd0
+0033f
+0ca08
+0800f
+0f002
+03000
+08ff8
+05b7f
+0c3e3
+0fe29
+01ff1
+0c4bb
+0f9bd
+0dd9f
+02703
+07646
+03d56
+064af
+01461
+07fa0
+0067f
+0a006
+07f94
+02080
+01fe0
+00840
+00001
+0ff09
 0eff8
-0bf64
-07275
-07076
-05b82
-00ffa
-00067
+0517f
+0c4c3
+0fe25
+09cde
+0cf57
+0a3af
+0a746
+0acd7
+05365
+0d67f
+0d002
+0cbfe
+08019
 0fe00
+0a800
+08bfe
+019df
+0f17e
+0f472
+07570
+0765b
+0820f
+0fa00
+067fe
 00000
 00000
 0ff30
 00100
 01ff0
 0ecff
-08db6
-09743
-08389
-06b46
-0181f
-0e801
-09fe6
-00680
-0003f
-0e2fd
-0ff2c
-0ac57
-011a0
-0dfcb
-0bd87
-00007
-0fa00
-06ff9
-08220
-0041f
-0fc5c
-03fe5
-05586
-0e0b3
-01bb9
-09817
-06082
-0ff40
-00dff
-0c000
+08db7
+0c5f8
+03838
+09ab4
+06181
+0fe80
+019fe
+06068
+00003
+0fe2f
+0dff2
+0caf2
+0be47
+081bf
+0977b
+00e00
+00ff4
+000df
+0f304
+04008
+03ff8
+0b87f
+0caab
+0c6f8
+05d8d
+0dccc
+00bb0
+082ff
+0400d
+0ffc0
 00000
 00000
 0ff38
@@ -109,39 +109,39 @@
 0fbfe
 0329f
 0f300
-0ca72
-01a6c
-03e5e
-01e2c
-030a0
-00bfe
-01e1f
-0f1d8
-0dbed
-06d67
-05cc1
-08e0f
-0fa00
-0cff9
-0c298
-0062f
-0fc2f
-03fe2
-0d183
-0c8d0
-0c1c9
-065d1
-07fd0
-0033f
-0f000
+0f53e
+0878d
+0c7cb
+0c3c5
+08614
+0017f
+0c3c3
+0fe3b
+01b7d
+0adac
+0eb98
+031c1
+0ff40
+019ff
+03853
+000c5
+0fb9f
+0f168
+0c1e4
+06860
+0e4b2
+0e8bf
+0e801
+09ff8
+00000
 00000
 00000
 0ffc0
 00000
 00000
 00000
-034be
-1f70d
+07d6b
+1d622
 00002
 00f00
 00001
@@ -178,14 +178,14 @@
 04010
 0ffe2
 0c5ff
-0292b
-0df73
-0b5bd
-0917e
-0cc21
-07fd0
-0037f
-0f000
+0292e
+0efb9
+0dade
+0c8bf
+06610
+0bfe8
+001bf
+0f800
 00000
 00000
 0ff10
@@ -193,34 +193,34 @@
 0feff
 08827
 0fc79
-0381d
-09e0e
-07dcc
-078a2
-0ffa0
-0067f
-08812
-08020
-0ffc5
-073fe
-05197
-03f0b
-0adb5
-09576
-0dc01
-0bfd0
-0037f
-0c411
-00000
-03fe1
-0a9ff
-0194c
-09e96
-09e0d
-08cd8
-0207f
-0a006
-07fe0
+03f07
+06783
+09f73
+01e28
+0bfe8
+0019f
+0e204
+0a008
+07fe2
+0b9ff
+028ce
+0cfc2
+0eb6d
+0655d
+0b700
+06ff4
+000df
+0f104
+04000
+00fd4
+0ff8c
+0a64f
+04b4f
+00746
+06c10
+03fd0
+0033f
+0f000
 00000
 00000
 00000
@@ -229,65 +229,65 @@
 0feff
 08c57
 0fcb1
-0bc9e
-02b45
-0bba1
-07702
-0003f
-0f400
-0dff3
-08120
-007df
-0f13e
-0ff93
-05763
-0d5ea
-069e1
-0deb7
-0183f
-0f400
-0dff3
-08230
-003fc
-06090
+0bc9f
+095e1
+06ee8
+05dc0
+0801f
+0fa00
+06ff9
+0c090
+003ef
+0f89f
+07fc9
+0abb1
+0eaf5
+034f0
+0ef6b
+08c1f
+0fa00
+06ff9
+0c118
+001fe
+03048
 00000
 02ff8
-0787e
-08ff8
-0d97e
-026c7
-0173f
-0a373
-06646
-01b74
-0e2ae
-02c63
-07fa0
-005ff
-0a006
-07f8c
-02180
-022ff
-08707
-0fc6c
-034b9
-0bb98
-0b6b3
-0e281
+07872
+03fe3
+065f8
+09b1c
+05cfe
+08dcd
+09918
+06dd3
+08ab8
+0b18d
 0fe80
-019fe
-070a8
-00107
-0ff13
-00ff9
-01d73
-07cee
-0766e
-0358d
-01085
-0ff40
-00dff
-0c000
-0b8dd
-19274
+017fe
+08019
+0fe30
+08600
+08bfe
+01c1f
+0f1b0
+0d2e6
+0ee62
+0eacf
+08a07
+0fa00
+067f9
+0c2a0
+0043f
+0f898
+07fc8
+0eb9b
+0e773
+0b371
+0ac68
+0842f
+0fa00
+06ffe
+00000
+07afb
+1d9c5
 20000
