"""Transaction-level reference model of the DOWNY-VQM accounting."""

from collections import namedtuple

VOQS = 2048
PROFILES = 8
DATA_BITS = 57
CODE_BITS = 64

DEPTH_MAX = (1 << 24) - 1
BALANCE_MAX = (1 << 23) - 1
BALANCE_MIN = -(1 << 23)
LEVEL_MASK = (1 << 24) - 1

# VOQ word fields
DEPTH_LSB = 0
BALANCE_LSB = 24
PROFILE_LSB = 48
XOFF_BIT = 51
DEPTH_OVERFLOW_BIT = 52
DEPTH_UNDERFLOW_BIT = 53
BALANCE_SATURATED_BIT = 54
ECC_CORRECTED_BIT = 55
ECC_UNCORRECTABLE_BIT = 56

# Configuration opcodes
OP_VOQ_READ = 0
OP_VOQ_WRITE = 1
OP_VOQ_RAW_WRITE = 2
OP_PROFILE_READ = 3
OP_PROFILE_WRITE = 4

# Status record kinds
KIND_FLOW = 0
KIND_REPLY = 1
KIND_ECC_ERROR = 2
KIND_REJECT = 3

LEVEL_OFF = 0
LEVEL_ON = 1
LEVEL_REQUEST = 2

Record = namedtuple("Record", "kind voq on data")


# VOQ numbers and banks

def voq_bank(voq, num_banks=8):
    spread = ((voq >> 3) & 7) ^ (voq & 7)
    return spread & (num_banks - 1)


def voq_index(voq, num_banks=8):
    if num_banks == 4:
        return (((voq >> 2) & 1) << 8) | (voq >> 3)
    return voq >> 3


# ECC

def _data_positions():
    positions = []
    position = 1
    while len(positions) < DATA_BITS:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITIONS = _data_positions()
_POSITION_TO_DATA = {position: bit for bit, position in enumerate(DATA_POSITIONS)}


def check_bits(data):
    check = 0
    for i in range(6):
        parity = 0
        for bit, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                parity ^= data >> bit & 1
        check |= parity << i
    return check


def _parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    data &= (1 << DATA_BITS) - 1
    word = data | check_bits(data) << DATA_BITS
    return word | _parity(word) << 63


def ecc_decode(codeword):
    """Return (verdict, data) with verdict "clean", "single" or "double"."""
    data = codeword & ((1 << DATA_BITS) - 1)
    stored = codeword >> DATA_BITS & 0x3F
    syndrome = check_bits(data) ^ stored
    parity = _parity(codeword)
    if syndrome == 0 and parity == 0:
        return "clean", data
    if parity == 0:
        return "double", data
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return "single", data
    return "single", data ^ (1 << _POSITION_TO_DATA[syndrome])


# Word fields

def _signed24(value):
    value &= LEVEL_MASK
    return value - (1 << 24) if value & (1 << 23) else value


def unpack(data):
    return {
        "depth": data >> DEPTH_LSB & DEPTH_MAX,
        "balance": _signed24(data >> BALANCE_LSB),
        "profile": data >> PROFILE_LSB & 7,
        "xoff": data >> XOFF_BIT & 1,
        "depth_overflow": data >> DEPTH_OVERFLOW_BIT & 1,
        "depth_underflow": data >> DEPTH_UNDERFLOW_BIT & 1,
        "balance_saturated": data >> BALANCE_SATURATED_BIT & 1,
        "ecc_corrected": data >> ECC_CORRECTED_BIT & 1,
        "ecc_uncorrectable": data >> ECC_UNCORRECTABLE_BIT & 1,
    }


def pack(fields):
    data = (fields.get("depth", 0) & DEPTH_MAX) << DEPTH_LSB
    data |= (fields.get("balance", 0) & LEVEL_MASK) << BALANCE_LSB
    data |= (fields.get("profile", 0) & 7) << PROFILE_LSB
    for name, bit in (("xoff", XOFF_BIT), ("depth_overflow", DEPTH_OVERFLOW_BIT),
                      ("depth_underflow", DEPTH_UNDERFLOW_BIT),
                      ("balance_saturated", BALANCE_SATURATED_BIT),
                      ("ecc_corrected", ECC_CORRECTED_BIT),
                      ("ecc_uncorrectable", ECC_UNCORRECTABLE_BIT)):
        data |= (fields.get(name, 0) & 1) << bit
    return data


# Bits 50:0 and 56:52; a VOQ write keeps the live xoff bit 51.
WRITE_MASK = ((1 << DATA_BITS) - 1) & ~(1 << XOFF_BIT)


class Profile:
    def __init__(self):
        self.off = DEPTH_MAX
        self.on = DEPTH_MAX
        self.request = 1


class Model:
    """One block at transaction level: every call is one applied op."""

    def __init__(self):
        self.core_reset()

    # Resets

    def core_reset(self):
        self.codewords = [0] * VOQS
        self.profiles = [Profile() for _ in range(PROFILES)]
        self.eligible = [False] * VOQS
        self.pending = [False] * VOQS
        self.requests = []

    def fabric_reset(self):
        """Clear pending and drop unsent requests; words and profiles stay.

        Grants that were inside the core at the reset must then be applied
        with stale=True."""
        self.pending = [False] * VOQS
        self.requests = []

    # Ops

    def word(self, voq):
        return unpack(ecc_decode(self.codewords[voq])[1])

    def _evaluate(self, voq, fields, records):
        profile = self.profiles[fields["profile"]]
        if not fields["xoff"] and fields["depth"] > profile.off:
            fields["xoff"] = 1
            records.append(Record(KIND_FLOW, voq, 0, 0))
        elif fields["xoff"] and fields["depth"] < profile.on:
            fields["xoff"] = 0
            records.append(Record(KIND_FLOW, voq, 1, 0))
        self.eligible[voq] = fields["depth"] > 0 and fields["balance"] < profile.request

    def _read(self, voq):
        verdict, data = ecc_decode(self.codewords[voq])
        fields = unpack(data)
        if verdict == "single":
            fields["ecc_corrected"] = 1
        return verdict, fields

    def op(self, voq, enqueued=0, dequeued=0, granted=0, grants=None, stale=False, write_data=None):
        """Apply one merged op; return its status records (no reply).

        grants is the number of grants merged in (one per credit grant event);
        it defaults to 1 when granted is non-zero."""
        if grants is None:
            grants = 1 if granted else 0
        records = []
        verdict, fields = self._read(voq)
        if verdict == "double":
            fields = unpack(0)
            fields["ecc_uncorrectable"] = 1
            self.eligible[voq] = False
            records.append(Record(KIND_ECC_ERROR, voq, 1, 0))
        else:
            if write_data is not None:
                live = fields["xoff"]
                fields = unpack(write_data & WRITE_MASK)
                fields["xoff"] = live
            depth = fields["depth"] + enqueued - dequeued
            if depth > DEPTH_MAX:
                depth = DEPTH_MAX
                fields["depth_overflow"] = 1
            elif depth < 0:
                depth = 0
                fields["depth_underflow"] = 1
            balance = fields["balance"] + granted - dequeued
            if balance > BALANCE_MAX or balance < BALANCE_MIN:
                balance = max(BALANCE_MIN, min(BALANCE_MAX, balance))
                fields["balance_saturated"] = 1
            fields["depth"] = depth
            fields["balance"] = balance
            self._evaluate(voq, fields, records)
        if grants and not stale:
            self.pending[voq] = False
        self.codewords[voq] = ecc_encode(pack(fields))
        return records

    def enqueue(self, voq, length):
        return self.op(voq, enqueued=length)

    def dequeue(self, voq, length):
        return self.op(voq, dequeued=length)

    def grant(self, voq, credits, stale=False):
        return self.op(voq, granted=credits, grants=1, stale=stale)

    # Credit requests

    def issue_requests(self):
        """Issue every eligible VOQ without a pending request, lowest first."""
        issued = [voq for voq in range(VOQS) if self.eligible[voq] and not self.pending[voq]]
        for voq in issued:
            self.pending[voq] = True
        self.requests.extend(issued)
        return issued

    # Configuration

    def configure(self, opcode, address, data=0):
        """One configuration access; return its records, reply last."""
        if opcode in (OP_VOQ_READ, OP_VOQ_WRITE):
            records = self.op(address & (VOQS - 1), write_data=data if opcode == OP_VOQ_WRITE else None)
            reply = ecc_decode(self.codewords[address & (VOQS - 1)])[1]
            return records + [Record(KIND_REPLY, address, 0, reply)]
        if opcode == OP_VOQ_RAW_WRITE:
            self.codewords[address & (VOQS - 1)] = data & ((1 << CODE_BITS) - 1)
            return [Record(KIND_REPLY, address, 0, 0)]
        if opcode in (OP_PROFILE_READ, OP_PROFILE_WRITE):
            level = address >> 3 & 3
            if level > LEVEL_REQUEST:
                return [Record(KIND_REJECT, address, 0, 0)]
            profile = self.profiles[address & 7]
            name = ("off", "on", "request")[level]
            if opcode == OP_PROFILE_READ:
                return [Record(KIND_REPLY, address, 0, getattr(profile, name) & LEVEL_MASK)]
            value = data & LEVEL_MASK
            setattr(profile, name, _signed24(value) if level == LEVEL_REQUEST else value)
            records = []
            for voq in range(VOQS):
                records += self.op(voq)
            return records + [Record(KIND_REPLY, address, 0, 0)]
        return [Record(KIND_REJECT, address, 0, 0)]
