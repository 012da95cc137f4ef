--- a/model/vqm_model.py
+++ b/model/vqm_model.py
@@ -29,6 +29,7 @@
 OP_VOQ_RAW_WRITE = 2
 OP_PROFILE_READ = 3
 OP_PROFILE_WRITE = 4
+OP_VOQ_READ_CLEAR = 5
 
 # Status record kinds
 KIND_FLOW = 0
@@ -145,6 +146,8 @@
 # Bits 50:0 and 56:52; a VOQ write keeps the live xoff bit 51.
 WRITE_MASK = ((1 << DATA_BITS) - 1) & ~(1 << XOFF_BIT)
 
+STICKY_FLAGS = ("depth_overflow", "depth_underflow", "balance_saturated", "ecc_corrected", "ecc_uncorrectable")
+
 
 class Profile:
     def __init__(self):
@@ -203,6 +206,11 @@
 
         grants is the number of grants merged in (one per credit grant event);
         it defaults to 1 when granted is non-zero."""
+        return self._apply(voq, enqueued, dequeued, granted, grants, stale, write_data)[0]
+
+    def _apply(self, voq, enqueued=0, dequeued=0, granted=0, grants=None, stale=False, write_data=None,
+               clear=False):
+        """Apply one op; return its records and the word's data as the op found it."""
         if grants is None:
             grants = 1 if granted else 0
         records = []
@@ -231,10 +239,15 @@
             fields["depth"] = depth
             fields["balance"] = balance
             self._evaluate(voq, fields, records)
+        found = pack(fields)
+        # An uncorrectable error discards the clear with the rest of the op
+        if clear and verdict != "double":
+            for name in STICKY_FLAGS:
+                fields[name] = 0
         if grants and not stale:
             self.pending[voq] = False
         self.codewords[voq] = ecc_encode(pack(fields))
-        return records
+        return records, found
 
     def enqueue(self, voq, length):
         return self.op(voq, enqueued=length)
@@ -263,6 +276,9 @@
             records = self.op(address & (VOQS - 1), write_data=data if opcode == OP_VOQ_WRITE else None)
             reply = ecc_decode(self.codewords[address & (VOQS - 1)])[1]
             return records + [Record(KIND_REPLY, address, 0, reply)]
+        if opcode == OP_VOQ_READ_CLEAR:
+            records, found = self._apply(address & (VOQS - 1), clear=True)
+            return records + [Record(KIND_REPLY, address, 0, found)]
         if opcode == OP_VOQ_RAW_WRITE:
             self.codewords[address & (VOQS - 1)] = data & ((1 << CODE_BITS) - 1)
             return [Record(KIND_REPLY, address, 0, 0)]
--- a/model/test_vqm_model.py
+++ b/model/test_vqm_model.py
@@ -181,9 +181,10 @@
     assert m.unpack(reply.data)["depth"] == 10 and m.unpack(reply.data)["balance"] == -3
 
 
-def test_reserved_opcode_and_level_are_rejected():
+def test_reserved_opcodes_and_level_are_rejected():
     model = m.Model()
-    assert model.configure(5, 0)[-1].kind == m.KIND_REJECT
+    for opcode in (6, 7):
+        assert model.configure(opcode, 0) == [m.Record(m.KIND_REJECT, 0, 0, 0)]
     assert model.configure(m.OP_PROFILE_READ, 3 << 3)[-1].kind == m.KIND_REJECT
 
 
@@ -196,6 +197,124 @@
     assert reply.data == m.DEPTH_MAX
 
 
+# Read and clear
+
+STICKY = ("depth_overflow", "depth_underflow", "balance_saturated", "ecc_corrected", "ecc_uncorrectable")
+ALL_FLAGS = {name: 1 for name in STICKY}
+
+
+def read(model, voq):
+    return model.configure(m.OP_VOQ_READ, voq)[-1].data
+
+
+def read_clear(model, voq):
+    records = model.configure(5, voq)
+    assert records[-1].kind == m.KIND_REPLY and records[-1].voq == voq
+    return records
+
+
+def test_read_clear_replies_with_flags_and_writes_them_clear():
+    model = m.Model()
+    word = {"depth": 1234, "balance": -567, "profile": 2, **ALL_FLAGS}
+    model.configure(m.OP_VOQ_WRITE, 70, m.pack(word))
+    assert read_clear(model, 70)[-1].data == m.pack(word)
+    left = dict(word, **{name: 0 for name in STICKY})
+    assert read(model, 70) == m.pack(left)
+    assert read_clear(model, 70)[-1].data == m.pack(left)
+    assert m.ecc_decode(model.codewords[70])[0] == "clean"
+
+
+def test_read_clear_keeps_xoff_and_eligible():
+    model = m.Model()
+    set_levels(model, 1, 100, 50, 10)
+    model.configure(m.OP_VOQ_WRITE, 71, m.pack({"depth": 500, "balance": -20, "profile": 1, "depth_underflow": 1}))
+    assert model.word(71)["xoff"] == 1 and model.eligible[71]
+    records = read_clear(model, 71)
+    assert records[:-1] == []
+    assert m.unpack(records[-1].data)["xoff"] == 1
+    assert model.word(71)["xoff"] == 1 and model.eligible[71]
+
+
+@pytest.mark.parametrize("flag", ["depth_overflow", "depth_underflow", "balance_saturated"])
+def test_each_clamp_flag_is_cleared_and_set_again(flag):
+    model = m.Model()
+    voq = 72
+
+    def cause():
+        if flag == "depth_overflow":
+            model.enqueue(voq, m.DEPTH_MAX)
+            model.enqueue(voq, 10)
+        elif flag == "depth_underflow":
+            model.dequeue(voq, 10)
+        else:
+            for _ in range(130):
+                model.grant(voq, 65535)
+
+    cause()
+    found = m.unpack(read_clear(model, voq)[-1].data)
+    assert found[flag] == 1
+    assert all(value == 0 for name, value in found.items() if name in STICKY and name != flag)
+    assert m.unpack(read(model, voq))[flag] == 0
+    cause()
+    assert model.word(voq)[flag] == 1
+
+
+def test_read_clear_of_flag_from_a_corrected_op():
+    model = m.Model()
+    model.enqueue(73, 3000)
+    model.configure(m.OP_VOQ_RAW_WRITE, 73, model.codewords[73] ^ 1 << 17)
+    assert model.enqueue(73, 500) == []
+    found = m.unpack(read_clear(model, 73)[-1].data)
+    assert found["depth"] == 3500 and found["ecc_corrected"] == 1
+    assert m.unpack(read(model, 73))["ecc_corrected"] == 0
+
+
+@pytest.mark.parametrize("bit", [0, 30, 52, 55, 56, 57, 62, 63])
+def test_read_clear_corrects_a_single_error_itself(bit):
+    model = m.Model()
+    word = {"depth": 2000, "balance": 30000, "profile": 1, "depth_overflow": 1}
+    model.configure(m.OP_VOQ_RAW_WRITE, 74, m.ecc_encode(m.pack(word)) ^ 1 << bit)
+    assert read_clear(model, 74)[-1].data == m.pack(dict(word, ecc_corrected=1))
+    assert read(model, 74) == m.pack(dict(word, depth_overflow=0))
+
+
+def test_read_clear_after_an_uncorrectable_op():
+    model = m.Model()
+    model.configure(m.OP_VOQ_RAW_WRITE, 75, m.ecc_encode(m.pack({"depth": 3000})) ^ 1 << 9 ^ 1 << 44)
+    assert model.enqueue(75, 500) == [m.Record(m.KIND_ECC_ERROR, 75, 1, 0)]
+    assert read_clear(model, 75)[-1].data == m.pack({"ecc_uncorrectable": 1})
+    assert read(model, 75) == 0
+
+
+def test_read_clear_that_meets_a_double_error_keeps_the_replaced_word():
+    model = m.Model()
+    set_levels(model, 1, 100, 50, 5000)
+    model.configure(m.OP_VOQ_WRITE, 76, m.pack({"depth": 8000, "profile": 1, "depth_overflow": 1}))
+    assert model.word(76)["xoff"] == 1 and model.eligible[76]
+    model.configure(m.OP_VOQ_RAW_WRITE, 76, model.codewords[76] ^ 1 << 11 ^ 1 << 62)
+    records = read_clear(model, 76)
+    replaced = m.pack({"ecc_uncorrectable": 1})
+    assert records == [m.Record(m.KIND_ECC_ERROR, 76, 1, 0), m.Record(m.KIND_REPLY, 76, 0, replaced)]
+    assert read(model, 76) == replaced and not model.eligible[76]
+    model.enqueue(76, 700)
+    assert read_clear(model, 76)[-1].data == m.pack({"depth": 700, "ecc_uncorrectable": 1})
+    assert read(model, 76) == m.pack({"depth": 700})
+
+
+def test_read_clear_evaluation_sends_a_flow_change():
+    model = m.Model()
+    set_levels(model, 1, 10000, 4000)
+    model.configure(m.OP_VOQ_RAW_WRITE, 77, m.ecc_encode(m.pack({"depth": 100, "profile": 1, "xoff": 1,
+                                                                   "depth_overflow": 1})))
+    records = read_clear(model, 77)
+    assert flow(records) == [(77, 1)]
+    assert records[-1].data == m.pack({"depth": 100, "profile": 1, "depth_overflow": 1})
+    model.configure(m.OP_VOQ_RAW_WRITE, 78, m.ecc_encode(m.pack({"depth": 20000, "profile": 1})))
+    records = read_clear(model, 78)
+    assert flow(records) == [(78, 0)]
+    assert m.unpack(records[-1].data)["xoff"] == 1
+
+
 # Uncorrectable errors
 
 def test_single_error_is_corrected_and_flagged():
