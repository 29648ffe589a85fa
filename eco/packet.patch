diff --git a/rtl/shimla_ingress.sv b/rtl/shimla_ingress.sv
index 707dced..ed45058 100644
--- a/rtl/shimla_ingress.sv
+++ b/rtl/shimla_ingress.sv
@@ -37,7 +37,8 @@ module shimla_ingress
   output logic [63:0]             cfg_data,
   output logic [4:0]              cfg_shift_corr,
   output logic [4:0]              cfg_shift_l1,
-  output logic [4:0]              cfg_shift_l2
+  output logic [4:0]              cfg_shift_l2,
+  output logic                    cfg_stripe_last
 );
 
   localparam int SKEW = row_skew(LANES);
@@ -554,4 +555,15 @@ module shimla_ingress
     end
   end
 
+  // packet per stripe
+  // loaded from the registered write, a cycle after the shifts, so that the shift gate's
+  // enable keeps its load; the next vector reaches layer 2 long after
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      cfg_stripe_last <= 1'b0;
+    end else if (cfg_write && cfg_target == 4'd0) begin
+      cfg_stripe_last <= cfg_data[24];
+    end
+  end
+
 endmodule
diff --git a/rtl/shimla_layer2.sv b/rtl/shimla_layer2.sv
index 3d9caec..7783697 100644
--- a/rtl/shimla_layer2.sv
+++ b/rtl/shimla_layer2.sv
@@ -12,6 +12,7 @@ module shimla_layer2 (
   input  logic [7:0]  cfg_address,
   input  logic [63:0] cfg_data,
   input  logic [4:0]  shift,
+  input  logic        stripe_last,
   output logic        out_valid,
   output logic [31:0] out_data,
   output logic        out_first,
@@ -230,7 +231,7 @@ module shimla_layer2 (
   assign step_fill = !prep_second && head_x == 5'd0;
   assign step_compute = prep_second || head_x != 5'd0;
   assign step_output_first = head_flush ? (head_x == 5'd0 && current_row_first) : (head_x == 5'd1 && above_row_first);
-  assign step_output_last = head_x == 5'd31 && (head_flush || prep_second);
+  assign step_output_last = head_x == 5'd31 && (head_flush || (prep_second && !stripe_last));
   assign step_last = prep_second || !head_has_second;
 
   // a flush token reads one column ahead of its output, and token 0 also fills the window with column 0
diff --git a/rtl/shimla_me.sv b/rtl/shimla_me.sv
index 7e196ec..74e3541 100644
--- a/rtl/shimla_me.sv
+++ b/rtl/shimla_me.sv
@@ -60,6 +60,7 @@ module shimla_me
   logic [4:0]  cfg_shift_corr;
   logic [4:0]  cfg_shift_l1;
   logic [4:0]  cfg_shift_l2;
+  logic        cfg_stripe_last;
 
   // reference window buffer
 
@@ -131,7 +132,8 @@ module shimla_me
     .cfg_data        (cfg_data),
     .cfg_shift_corr  (cfg_shift_corr),
     .cfg_shift_l1    (cfg_shift_l1),
-    .cfg_shift_l2    (cfg_shift_l2)
+    .cfg_shift_l2    (cfg_shift_l2),
+    .cfg_stripe_last (cfg_stripe_last)
   );
 
   shimla_sequencer #(
@@ -249,6 +251,7 @@ module shimla_me
     .cfg_address  (cfg_address),
     .cfg_data     (cfg_data),
     .shift        (cfg_shift_l2),
+    .stripe_last  (cfg_stripe_last),
     .out_valid    (out_valid),
     .out_data     (out_data),
     .out_first    (out_first),
diff --git a/model/make_cases.py b/model/make_cases.py
index 0a8a487..4c0340f 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -57,8 +57,8 @@ def random_pixel(rng):
     return pack_bytes(random_int8(rng, 16))
 
 
-def shift_word(shifts):
-    return shifts[0] | shifts[1] << 8 | shifts[2] << 16
+def shift_word(shifts, stripe_last=0):
+    return shifts[0] | shifts[1] << 8 | shifts[2] << 16 | stripe_last << 24
 
 
 class Stream:
@@ -72,8 +72,9 @@ class Stream:
     def config(self, target, address, data, tuser=0, tlast=0, upper=0):
         self.beat(BEAT_CONFIG | tuser, tlast, config_word(target, address, data) | upper << 76)
 
-    def load(self, configuration, layer1_biases=True):
-        self.config(TARGET_SHIFTS, 0, shift_word(configuration.shifts))
+    def load(self, configuration, layer1_biases=True, shifts=True):
+        if shifts:
+            self.config(TARGET_SHIFTS, 0, shift_word(configuration.shifts))
         if layer1_biases:
             for j, bias in enumerate(configuration.bias1):
                 self.config(TARGET_BIAS1, j, bias & 0x3FFFFF)
@@ -612,6 +613,195 @@ def short_reference_stripe(rng, configuration):
     return records
 
 
+# stripe_last field of the packet ECO
+
+STRIPE_LAST = 1 << 24
+
+
+def set_stripe_last(stream, configuration, value):
+    stream.config(TARGET_SHIFTS, 0, shift_word(configuration.shifts, value))
+
+
+def stripe_last_change(configuration, value):
+    change = Stream()
+    set_stripe_last(change, configuration, value)
+    return change.records
+
+
+def release_view(records):
+    # release 1.3 ignores bit 24, so it sees the same stream with the bit clear on every target-0 beat
+    view = []
+    for record in records:
+        config = isinstance(record, Beat) and record.tuser & 3 == BEAT_CONFIG
+        if config and (record.tdata >> 72) & 0xF == TARGET_SHIFTS:
+            record = record._replace(tdata=record.tdata & ~STRIPE_LAST)
+        view.append(record)
+    return view
+
+
+def check_field_seen(records):
+    # the field must change the packets that the case expects, or the run would pass on release 1.3
+    patched = [o for o in predict(records, BLOCK_LANES) if isinstance(o, Vector)]
+    release = [o for o in predict(release_view(records), BLOCK_LANES) if isinstance(o, Vector)]
+    assert [(v.tuser, v.tdata) for v in patched] == [(v.tuser, v.tdata) for v in release]
+    assert [v.tlast for v in patched] != [v.tlast for v in release], "the field changes no packet"
+
+
+def case_packet_stripe():
+    rng = random.Random(1601)
+    configuration = random_configuration(rng)
+    stream = Stream()
+    stream.load(configuration)
+
+    # the field set before a stripe
+    set_stripe_last(stream, configuration, 1)
+    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS), random_rows(rng, 12, REFERENCE_COLUMNS),
+                               full_rate_order(4)))
+
+    # a target-0 beat with bits 25 to 63 set and bit 24 clear
+    upper = ((1 << 64) - 1) & ~((1 << 25) - 1)
+    stream.config(TARGET_SHIFTS, 0, shift_word(configuration.shifts) | upper)
+    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
+                               full_rate_order(2)))
+
+    # every other target, with bit 24 set while the field is clear and clear while it is set
+    for value in (0, 1):
+        if value:
+            set_stripe_last(stream, configuration, 1)
+        other_targets(stream, rng, configuration, 0 if value else STRIPE_LAST)
+        stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS),
+                                   random_rows(rng, 10, REFERENCE_COLUMNS), full_rate_order(2)))
+    check_row_ends(stream.records, [0, 0, 0, 1] + [1, 1] + [1, 1] + [0, 1])
+    return stream
+
+
+def other_targets(stream, rng, configuration, bit):
+    # biases written again with their own values, and weight writes whose address is out of range
+    stream.config(TARGET_BIAS1, 3, configuration.bias1[3] & 0x3FFFFF | bit)
+    stream.config(TARGET_WEIGHT1, DISPLACEMENTS + rng.randrange(128 - DISPLACEMENTS),
+                  pack_bytes(random_int8(rng, 8)) & ~STRIPE_LAST | bit)
+    stream.config(TARGET_WEIGHT2, 2 * TAPS + rng.randrange(256 - 2 * TAPS),
+                  pack_bytes(random_int8(rng, 8)) & ~STRIPE_LAST | bit)
+    stream.config(TARGET_BIAS2, 1, configuration.bias2[1] & 0xFFFFFF | bit)
+    for target in range(5, 16):
+        stream.config(target, rng.randrange(256), rng.getrandbits(64) & ~STRIPE_LAST | bit)
+
+    # a reserved beat that carries a target-0 word is dropped as well
+    stream.beat(BEAT_RESERVED, 0, config_word(TARGET_SHIFTS, 0, shift_word(configuration.shifts) | bit))
+
+
+def case_packet_rows():
+    rng = random.Random(1602)
+    configuration = random_configuration(rng)
+    stream = Stream()
+    stream.load(configuration)
+
+    # F(31, y - 1) follows the field as it stands at current pixel (31, y)
+    changes = {
+        (BEAT_CURRENT, 1, 31): 1,
+        (BEAT_CURRENT, 3, 30): 0,
+        (BEAT_CURRENT, 3, 31): 1,
+        (BEAT_CURRENT, 5, 10): 0,
+        (BEAT_CURRENT, 5, 20): 1,
+        (BEAT_CURRENT, 5, 29): 0,
+        (BEAT_CURRENT, 6, 30): 1,
+    }
+    changes = {event: stripe_last_change(configuration, value) for event, value in changes.items()}
+    stream.extend(stripe_beats(random_rows(rng, 7, CURRENT_COLUMNS), random_rows(rng, 15, REFERENCE_COLUMNS),
+                               full_rate_order(7), insert_after=changes))
+    check_row_ends(stream.records, [1, 0, 1, 0, 1, 0, 1])
+    return stream
+
+
+def check_row_ends(records, expected):
+    vectors = [o for o in predict(records, BLOCK_LANES) if isinstance(o, Vector)]
+    assert [v.tlast for v in vectors[CURRENT_COLUMNS - 1::CURRENT_COLUMNS]] == expected
+    assert sum(v.tlast for v in vectors) == sum(expected)
+
+
+def case_packet_flush():
+    rng = random.Random(1603)
+    configuration = random_configuration(rng)
+    stream = Stream()
+    stream.load(configuration)
+
+    # a stripe ended by tuser[3] on a short row, with the field set just before the beat that ends it
+    stream.extend(stripe_beats(random_rows(rng, 3, CURRENT_COLUMNS), random_rows(rng, 11, REFERENCE_COLUMNS),
+                               full_rate_order(3), current_lengths={2: 20},
+                               insert_after={(BEAT_CURRENT, 2, 18): stripe_last_change(configuration, 1)}))
+
+    # a stripe abandoned inside row 3 with the field clear, then set before the beat that pads and flushes it
+    set_stripe_last(stream, configuration, 0)
+    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS), random_rows(rng, 12, REFERENCE_COLUMNS),
+                               full_rate_order(4), current_lengths={3: 12}, open_rows={3}, last_marker=False))
+    set_stripe_last(stream, configuration, 1)
+
+    # a stripe abandoned after two complete rows, flushed by the next stripe's first beat
+    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
+                               full_rate_order(2), last_marker=False))
+    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
+                               full_rate_order(2)))
+    check_row_ends(stream.records, [1, 0, 1] + [1, 1, 0, 1] + [0, 1] + [0, 1])
+    return stream
+
+
+def case_packet_reset():
+    rng = random.Random(1604)
+    configuration = random_configuration(rng)
+    stream = Stream()
+    stream.load(configuration)
+    set_stripe_last(stream, configuration, 1)
+
+    # a reset in mid-stripe with the field set, after its first row has left in full
+    order = full_rate_order(3)
+    beats = stripe_beats(random_rows(rng, 3, CURRENT_COLUMNS), random_rows(rng, 11, REFERENCE_COLUMNS), order)
+    stream.extend(cut_after(beats, order, (BEAT_CURRENT, 2, 3)))
+    stream.settle()
+    stream.extend([beats[order.index((BEAT_CURRENT, 2, 4))]])
+
+    # each reset follows a target-0 beat with the field set, and clears the field whether or not that beat was
+    # applied; the beat also leaves bit 24 set in the configuration data that the reset does not clear
+    set_stripe_last(stream, configuration, 1)
+    stream.reset()
+
+    # no target-0 beat after the reset, so the field and the shifts keep their reset values
+    stream.load(configuration, shifts=False)
+    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
+                               full_rate_order(2)))
+
+    # a reset during the flush of a stripe with the field set, then a first-of-stripe reference beat
+    set_stripe_last(stream, configuration, 1)
+    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
+                               full_rate_order(2)))
+    set_stripe_last(stream, configuration, 1)
+    stream.reset(300)
+    order = full_rate_order(2)
+    reload = Stream()
+    reload.load(configuration, shifts=False)
+    stream.extend(stripe_beats(random_rows(rng, 2, CURRENT_COLUMNS), random_rows(rng, 10, REFERENCE_COLUMNS),
+                               order, insert_after={(BEAT_REFERENCE, 0, 39): reload.records}))
+    return stream
+
+
+def case_packet_backpressure():
+    rng = random.Random(1605)
+    configuration = random_configuration(rng)
+    stream = Stream()
+    stream.load(configuration)
+    set_stripe_last(stream, configuration, 1)
+    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS), random_rows(rng, 12, REFERENCE_COLUMNS),
+                               full_rate_order(4)))
+
+    # each change comes right after the beat that completes a row end, so under back-pressure that vector is
+    # still queued when the change is applied; the first change also starts the run's gap
+    changes = {(BEAT_CURRENT, 1, 31): stripe_last_change(configuration, 0),
+               (BEAT_CURRENT, 2, 31): stripe_last_change(configuration, 1)}
+    stream.extend(stripe_beats(random_rows(rng, 4, CURRENT_COLUMNS), random_rows(rng, 12, REFERENCE_COLUMNS),
+                               full_rate_order(4), insert_after=changes))
+    check_row_ends(stream.records, [0, 0, 0, 1] + [0, 1, 0, 1])
+    return stream
+
+
 CASE_LIST = [
     ("workload", case_workload, None),
     ("config_inside", case_config_inside, None),
@@ -625,8 +815,16 @@ CASE_LIST = [
     ("malformed", case_malformed, None),
     ("extremes", case_extremes, None),
     ("backpressure", case_backpressure, None),
+    ("packet_stripe", case_packet_stripe, None),
+    ("packet_rows", case_packet_rows, None),
+    ("packet_flush", case_packet_flush, None),
+    ("packet_reset", case_packet_reset, None),
+    ("packet_backpressure", case_packet_backpressure, None),
 ]
 
+# cases of the stripe_last field, each of which release 1.3 must fail
+PACKET_CASES = ("packet_stripe", "packet_rows", "packet_flush", "packet_reset", "packet_backpressure")
+
 
 # files
 
@@ -706,6 +904,8 @@ def generate(root, stats=False):
 
         records = build().records
         outputs = predict(records, BLOCK_LANES, probe)
+        if name in PACKET_CASES:
+            check_field_seen(records)
         if check:
             check([o for o in outputs if isinstance(o, Vector)])
         if name == "extremes":
diff --git a/model/shimla_model.py b/model/shimla_model.py
index 8467623..efb97e8 100644
--- a/model/shimla_model.py
+++ b/model/shimla_model.py
@@ -132,6 +132,7 @@ class ShimlaModel:
         self.shift_corr = 0
         self.shift_l1 = 0
         self.shift_l2 = 0
+        self.stripe_last = 0
         self.bias1 = [0] * LAYER1_CHANNELS
         self.weight1 = [None] * DISPLACEMENTS
         self.weight2 = [[[0] * LAYER1_CHANNELS for _ in range(TAPS)] for _ in range(OUTPUTS)]
@@ -270,8 +271,9 @@ class ShimlaModel:
                     total += weights[ch] * values[ch]
             components.append(self.requantize("flow", total, self.shift_l2, 16))
 
+        # a flushed row is its own bottom row and always ends the stripe's packet
         first = int(x == 0 and y == 0)
-        last = int(x == CURRENT_COLUMNS - 1)
+        last = int(x == CURRENT_COLUMNS - 1 and (y == bottom or not self.stripe_last))
         return Vector(first, last, pack_flow(*components))
 
     def requantize(self, stage, total, shift, bits):
@@ -291,6 +293,7 @@ class ShimlaModel:
             self.shift_corr = data & 0x1F
             self.shift_l1 = (data >> 8) & 0x1F
             self.shift_l2 = (data >> 16) & 0x1F
+            self.stripe_last = (data >> 24) & 1
         elif target == TARGET_BIAS1 and address < LAYER1_CHANNELS:
             self.bias1[address] = signed(data, 22)
         elif target == TARGET_WEIGHT1 and address < DISPLACEMENTS:
diff --git a/model/test_model.py b/model/test_model.py
index 54b00b6..95d3d10 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -18,11 +18,15 @@ def pixel(values):
     return pack_bytes(values)
 
 
-def configure(shifts=(0, 0, 0), bias1=None, weight1=None, weight2=None, bias2=(0, 0)):
+def shift_beat(shifts=(0, 0, 0), stripe_last=0):
+    return Beat(CONFIG, 0, config_word(0, 0, shifts[0] | shifts[1] << 8 | shifts[2] << 16 | stripe_last << 24))
+
+
+def configure(shifts=(0, 0, 0), bias1=None, weight1=None, weight2=None, bias2=(0, 0), stripe_last=0):
     bias1 = bias1 or [0] * 8
     weight1 = weight1 or {}
     weight2 = weight2 or {}
-    beats = [Beat(CONFIG, 0, config_word(0, 0, shifts[0] | shifts[1] << 8 | shifts[2] << 16))]
+    beats = [shift_beat(shifts, stripe_last)]
     for j in range(8):
         beats.append(Beat(CONFIG, 0, config_word(1, j, bias1[j] & 0x3FFFFF)))
     for d in range(81):
@@ -241,6 +245,74 @@ class Stream(unittest.TestCase):
         self.assertEqual(model.current_row, 0)
 
 
+class Packets(unittest.TestCase):
+
+    def setUp(self):
+        self.weights = {40: [1, 0, 0, 0, 0, 0, 0, 0]}
+
+    def test_row_packets_by_default(self):
+        vectors = run(configure(weight1=self.weights) + stripe([[1] * 32] * 3))
+        self.assertEqual([v.tlast for v in vectors], ([0] * 31 + [1]) * 3)
+
+    def test_stripe_packet(self):
+        rows = [[x - 16 for x in range(32)]] * 3
+        plain = run(configure(weight1=self.weights) + stripe(rows))
+        vectors = run(configure(weight1=self.weights, stripe_last=1) + stripe(rows))
+        self.assertEqual([v.tlast for v in vectors], [0] * 95 + [1])
+        self.assertEqual([(v.tuser, v.tdata) for v in vectors], [(v.tuser, v.tdata) for v in plain])
+
+    def test_field_follows_ownership(self):
+        beats = configure(weight1=self.weights)
+        body = stripe([[1] * 32] * 4)
+        currents = [i for i, b in enumerate(body) if b.tuser & 3 == CURRENT]
+
+        # set between (30, 1) and (31, 1), cleared between (31, 2) and (0, 3)
+        set_at = currents[32 + 30] + 1
+        clear_at = currents[64 + 31] + 1
+        body = (body[:set_at] + [shift_beat(stripe_last=1)] + body[set_at:clear_at] + [shift_beat()]
+                + body[clear_at:])
+
+        vectors = run(beats + body)
+        ends = [v.tlast for v in vectors[31::32]]
+        self.assertEqual(ends, [0, 0, 1, 1])
+        self.assertEqual(sum(v.tlast for v in vectors), 2)
+
+    def test_flush_ends_packet(self):
+        beats = configure(weight1=self.weights, stripe_last=1)
+        for k in range(11):
+            beats += reference_row(1, first=(k == 0))
+        beats += current_row([1] * 32) + current_row([1] * 32)
+        beats += [Beat(CURRENT, 0, pixel(1)) for _ in range(7)]
+        beats += reference_row(1, first=True)
+
+        vectors = run(beats)
+        self.assertEqual(len(vectors), 96)
+        self.assertEqual([v.tlast for v in vectors], [0] * 95 + [1])
+
+    def test_other_targets_leave_field(self):
+        beats = configure(weight1=self.weights, stripe_last=1)
+        for target in range(1, 16):
+            beats.append(Beat(CONFIG, 0, config_word(target, 200, 1 << 24)))
+        beats += stripe([[1] * 32] * 2)
+        beats.append(Beat(CONFIG, 0, config_word(0, 0, ((1 << 64) - 1) ^ (1 << 24))))
+        beats += stripe([[1] * 32] * 2)
+
+        vectors = run(beats)
+        self.assertEqual([v.tlast for v in vectors], [0] * 63 + [1] + ([0] * 31 + [1]) * 2)
+
+    def test_reset_clears_field(self):
+        beats = configure(weight1=self.weights, stripe_last=1)
+        beats += stripe([[1] * 32] * 2)
+        beats.append(RESET)
+        beats += [Beat(CONFIG, 0, config_word(2, d, pack_bytes([1] + [0] * 7))) for d in range(81)]
+        beats += stripe([[1] * 32] * 2)
+
+        outputs = run(beats)
+        self.assertEqual(outputs[64], RESET)
+        self.assertEqual([v.tlast for v in outputs[:64]], [0] * 63 + [1])
+        self.assertEqual([v.tlast for v in outputs[65:]], ([0] * 31 + [1]) * 2)
+
+
 class Errors(unittest.TestCase):
 
     def test_unwritten_reference(self):
