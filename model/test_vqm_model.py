import itertools
import random

import pytest

import vqm_model as m


def profile_address(profile, level):
    return level << 3 | profile


def set_levels(model, profile, off, on, request=1):
    model.configure(m.OP_PROFILE_WRITE, profile_address(profile, m.LEVEL_OFF), off)
    model.configure(m.OP_PROFILE_WRITE, profile_address(profile, m.LEVEL_ON), on)
    model.configure(m.OP_PROFILE_WRITE, profile_address(profile, m.LEVEL_REQUEST), request & m.LEVEL_MASK)


def flow(records):
    return [(r.voq, r.on) for r in records if r.kind == m.KIND_FLOW]


# Mapping

def test_bank_table():
    assert [m.voq_bank(v) for v in (0x000, 0x009, 0x00A, 0x7FF)] == [0, 0, 3, 0]
    assert m.voq_index(0x7FF) == 255


def test_class_and_destination_spread_over_banks():
    assert {m.voq_bank(destination << 3 | 5) for destination in range(8)} == set(range(8))
    assert {m.voq_bank(9 << 3 | c) for c in range(8)} == set(range(8))


# ECC

def test_reset_word_is_all_zeros():
    assert m.ecc_encode(0) == 0
    assert m.ecc_decode(0) == ("clean", 0)


def test_data_positions():
    assert m.DATA_POSITIONS[:4] == [3, 5, 6, 7]
    assert m.DATA_POSITIONS[-1] == 63
    assert len(m.DATA_POSITIONS) == 57


def data_samples():
    rng = random.Random(7)
    samples = [0, (1 << 57) - 1, 0x0AAAAAAAAAAAAAA, 0x1555555555555555 & ((1 << 57) - 1)]
    return samples + [rng.getrandbits(57) for _ in range(12)]


@pytest.mark.parametrize("data", data_samples())
def test_every_single_error_is_corrected(data):
    codeword = m.ecc_encode(data)
    assert m.ecc_decode(codeword) == ("clean", data)
    for bit in range(64):
        assert m.ecc_decode(codeword ^ 1 << bit) == ("single", data), bit


@pytest.mark.parametrize("data", data_samples()[:4])
def test_every_double_error_is_detected(data):
    codeword = m.ecc_encode(data)
    for first, second in itertools.combinations(range(64), 2):
        verdict, _ = m.ecc_decode(codeword ^ 1 << first ^ 1 << second)
        assert verdict == "double", (first, second)


def test_check_bit_and_parity_errors_leave_data_alone():
    data = 0x123456789ABCDE
    codeword = m.ecc_encode(data)
    assert m.ecc_decode(codeword ^ 1 << 63) == ("single", data)
    for i in range(6):
        assert m.ecc_decode(codeword ^ 1 << (57 + i)) == ("single", data)


# Events and clamps

def test_merged_op_applies_events_together():
    model = m.Model()
    model.op(5, enqueued=1000, dequeued=300, granted=2000)
    word = model.word(5)
    assert word["depth"] == 700
    assert word["balance"] == 1700


def test_depth_clamps_and_sticky_flags():
    model = m.Model()
    model.enqueue(1, m.DEPTH_MAX)
    model.enqueue(1, 10)
    assert model.word(1)["depth"] == m.DEPTH_MAX
    assert model.word(1)["depth_overflow"] == 1
    model.dequeue(2, 5)
    word = model.word(2)
    assert word["depth"] == 0 and word["depth_underflow"] == 1
    assert word["balance"] == -5
    model.enqueue(2, 5)
    assert model.word(2)["depth_underflow"] == 1


def test_balance_saturates_at_both_ends():
    model = m.Model()
    for _ in range(130):
        model.grant(3, 65535)
    assert model.word(3)["balance"] == m.BALANCE_MAX
    assert model.word(3)["balance_saturated"] == 1
    for _ in range(1100):
        model.dequeue(4, 16383)
    assert model.word(4)["balance"] == m.BALANCE_MIN
    assert model.word(4)["balance_saturated"] == 1


def test_clamp_follows_merge():
    merged = m.Model()
    merged.op(6, enqueued=100, dequeued=100)
    assert merged.word(6)["depth_underflow"] == 0
    apart = m.Model()
    apart.dequeue(6, 100)
    apart.enqueue(6, 100)
    assert apart.word(6)["depth"] == 100
    assert apart.word(6)["depth_underflow"] == 1


# Hysteresis and requests

def test_worked_example():
    model = m.Model()
    voq = 0x00A
    model.enqueue(voq, 9000)
    set_levels(model, 0, 10000, 4000)
    assert flow(model.enqueue(voq, 1500)) == [(voq, 0)]
    assert flow(model.dequeue(voq, 5000)) == []
    assert model.word(voq)["depth"] == 5500
    assert flow(model.dequeue(voq, 2000)) == [(voq, 1)]
    assert model.word(voq)["xoff"] == 0


def test_profile_write_sweeps_idle_words():
    model = m.Model()
    model.enqueue(7, 9000)
    model.grant(7, 1000)
    assert model.issue_requests() == []
    records = model.configure(m.OP_PROFILE_WRITE, profile_address(0, m.LEVEL_REQUEST), 2000)
    assert records[-1].kind == m.KIND_REPLY
    assert model.issue_requests() == [7]
    records = model.configure(m.OP_PROFILE_WRITE, profile_address(0, m.LEVEL_OFF), 8000)
    assert flow(records) == [(7, 0)]


def test_one_request_outstanding_and_reissue_after_grant():
    model = m.Model()
    set_levels(model, 0, m.DEPTH_MAX, m.DEPTH_MAX, 5000)
    model.enqueue(9, 3000)
    assert model.issue_requests() == [9]
    assert model.issue_requests() == []
    model.grant(9, 1000)
    assert model.issue_requests() == [9]
    model.grant(9, 10000)
    assert model.issue_requests() == []


def test_grant_without_pending_request_is_applied():
    model = m.Model()
    model.grant(12, 700)
    assert model.word(12)["balance"] == 700
    assert not model.pending[12]


# Configuration

def test_voq_write_keeps_live_xoff():
    model = m.Model()
    set_levels(model, 0, 100, 50)
    model.enqueue(20, 200)
    assert model.word(20)["xoff"] == 1
    records = model.configure(m.OP_VOQ_WRITE, 20, m.pack({"depth": 10, "balance": -3}))
    assert flow(records) == [(20, 1)]
    reply = records[-1]
    assert reply.kind == m.KIND_REPLY
    assert m.unpack(reply.data)["depth"] == 10 and m.unpack(reply.data)["balance"] == -3


def test_reserved_opcode_and_level_are_rejected():
    model = m.Model()
    assert model.configure(5, 0)[-1].kind == m.KIND_REJECT
    assert model.configure(m.OP_PROFILE_READ, 3 << 3)[-1].kind == m.KIND_REJECT


def test_profile_read_returns_level():
    model = m.Model()
    model.configure(m.OP_PROFILE_WRITE, profile_address(3, m.LEVEL_REQUEST), -20 & m.LEVEL_MASK)
    reply = model.configure(m.OP_PROFILE_READ, profile_address(3, m.LEVEL_REQUEST))[-1]
    assert reply.data == -20 & m.LEVEL_MASK
    reply = model.configure(m.OP_PROFILE_READ, profile_address(3, m.LEVEL_OFF))[-1]
    assert reply.data == m.DEPTH_MAX


# Uncorrectable errors

def test_single_error_is_corrected_and_flagged():
    model = m.Model()
    model.enqueue(30, 4000)
    model.configure(m.OP_VOQ_RAW_WRITE, 30, model.codewords[30] ^ 1 << 10)
    records = model.enqueue(30, 100)
    assert records == []
    word = model.word(30)
    assert word["depth"] == 4100 and word["ecc_corrected"] == 1
    assert m.ecc_decode(model.codewords[30])[0] == "clean"


def test_double_error_replaces_word_and_keeps_grant_clear():
    model = m.Model()
    set_levels(model, 0, 100, 50, 5000)
    model.enqueue(40, 4000)
    assert model.word(40)["xoff"] == 1
    assert model.issue_requests() == [40]
    model.configure(m.OP_VOQ_RAW_WRITE, 40, model.codewords[40] ^ 0b11 << 4)
    records = model.op(40, enqueued=50, granted=900)
    assert records == [m.Record(m.KIND_ECC_ERROR, 40, 1, 0)]
    word = model.word(40)
    assert word["depth"] == 0 and word["balance"] == 0 and word["xoff"] == 0
    assert word["ecc_uncorrectable"] == 1
    assert not model.eligible[40] and not model.pending[40]


def test_read_after_double_error_shows_replaced_word():
    model = m.Model()
    model.configure(m.OP_VOQ_RAW_WRITE, 41, m.ecc_encode(m.pack({"depth": 8})) ^ 0b101)
    reply = model.configure(m.OP_VOQ_READ, 41)[-1]
    assert reply.data == m.pack({"ecc_uncorrectable": 1})


def test_raw_write_sends_nothing_and_keeps_eligible():
    model = m.Model()
    model.enqueue(42, 10)
    assert model.eligible[42]
    records = model.configure(m.OP_VOQ_RAW_WRITE, 42, 0)
    assert records == [m.Record(m.KIND_REPLY, 42, 0, 0)]
    assert model.eligible[42]


# Resets

def test_core_reset_clears_words_profiles_and_credit_state():
    model = m.Model()
    set_levels(model, 2, 10, 5, 100)
    model.enqueue(50, 90)
    model.issue_requests()
    model.core_reset()
    assert all(codeword == 0 for codeword in model.codewords)
    assert model.profiles[2].off == m.DEPTH_MAX and model.profiles[2].request == 1
    assert not any(model.pending) and not any(model.eligible)


def test_fabric_reset_keeps_words_and_reissues():
    model = m.Model()
    model.enqueue(60, 500)
    assert model.issue_requests() == [60]
    before = list(model.codewords)
    model.fabric_reset()
    assert model.codewords == before
    assert model.issue_requests() == [60]


def test_stale_grant_adds_credit_but_keeps_pending():
    model = m.Model()
    model.enqueue(61, 500)
    model.issue_requests()
    model.fabric_reset()
    assert model.issue_requests() == [61]
    model.grant(61, 100, stale=True)
    assert model.word(61)["balance"] == 100
    assert model.pending[61]
    assert model.issue_requests() == []
