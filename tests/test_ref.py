"""rxtl reference model tests"""

import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import gen_cases  # noqa: E402
import rxtl_ref as ref  # noqa: E402


# independent CRC, one bit at a time

def crc_bits(bits):
    remainder = 0xFFFFFFFF
    for bit in bits:
        feedback = (remainder >> 31) ^ bit
        remainder = (remainder << 1) & 0xFFFFFFFF
        if feedback:
            remainder ^= 0x04C11DB7
    return remainder ^ 0xFFFFFFFF


def bits_lsb_first(data):
    return [(byte >> i) & 1 for byte in data for i in range(8)]


def bits_msb_first(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def reverse_in_bytes(value):
    return sum(reverse_bits((value >> shift) & 0xFF, 8) << shift for shift in (0, 8, 16, 24))


def tlp_bytes(dwords):
    words = [dwords[0] | (1 << 24) | (1 << 14)] + list(dwords[1:])
    return b"".join(word.to_bytes(4, "big") for word in words)


# digest of a TLP, three ways

def ecrc_bit_serial(dwords):
    return reverse_in_bytes(crc_bits(bits_lsb_first(tlp_bytes(dwords))))


def ecrc_msb_first(dwords):
    return crc_bits(bits_msb_first(tlp_bytes(dwords)))


def ecrc_zlib(dwords):
    return int.from_bytes(zlib.crc32(tlp_bytes(dwords)).to_bytes(4, "little"), "big")


def single(words, corrupt=None):
    block = ref.run([words], corrupt=corrupt)
    assert len(block.results) == 1, block.results
    return block, block.results[0]


# ECRC

def test_crc_catalogue_values():
    # CRC-32 (zlib) and CRC-32/BZIP2 check values over "123456789"
    assert reverse_bits(crc_bits(bits_lsb_first(b"123456789")), 32) == 0xCBF43926
    assert crc_bits(bits_msb_first(b"123456789")) == 0xFC891918


def test_ecrc_matches_bit_serial():
    rng = random.Random(1)
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(rng.randint(1, 40))]
        model, serial = ref.ecrc(words), ecrc_bit_serial(words)
        assert model == serial, f"model {model:08x}, bit-serial {serial:08x}"


def test_ecrc_matches_zlib():
    rng = random.Random(2)
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(rng.randint(1, 40))]
        model, library = ref.ecrc(words), ecrc_zlib(words)
        assert model == library, f"model {model:08x}, zlib {library:08x}"


def test_ecrc_known_values():
    # PCIe example first, then values of the bit-serial CRC kept to catch a change
    known = [
        ([0x00008001, 0x0100000F, 0x00001000], 0xFC158C8B),
        ([0x00008001, 0x010000FF, 0x10000000], 0x6F0063D9),
        ([0x40008004, 0x010000FF, 0x10000000, 0x11111111, 0x22222222, 0x33333333,
          0x44444444], 0x8F74D82C),
        ([0x4A008001, 0x020000FF, 0x01000000, 0xDEADBEEF], 0x88B944B3),
    ]
    for words, value in known:
        model, serial = ref.ecrc(words), ecrc_bit_serial(words)
        assert serial == value, f"bit-serial {serial:08x}, expected {value:08x}"
        assert model == value, f"model {model:08x}, expected {value:08x}"


def test_ecrc_pcie_digest_accepted():
    header = [0x00008001, 0x0100000F, 0x00001000]
    block, verdict = single(header + [0xFC158C8B])
    assert verdict.error == 0, f"digest fc158c8b gives {ref.ERROR_NAMES[verdict.error]}"
    assert block.counters[ref.ECRC] == 0
    assert len(block.queues[ref.NP]) == 1


def test_ecrc_msb_first_digest_rejected():
    header = [0x00008001, 0x0100000F, 0x00002000]
    digest = ecrc_msb_first(header)
    block, verdict = single(header + [digest])
    assert verdict.error == ref.ECRC, f"digest {digest:08x} in CRC-32/BZIP2 order accepted"
    assert block.counters[ref.ECRC] == 1
    assert not block.queues[ref.NP]

    # random TLPs, model digest and then the CRC-32/BZIP2 one
    rng = random.Random(3)
    kinds = list(gen_cases.KINDS)
    for seed in range(100):
        words = gen_cases.tlp(rng.choice(kinds), seed, ecrc_on=True)
        _, verdict = single(words)
        assert verdict.error == 0, f"seed {seed}: own digest {words[-1]:08x} refused"
        words[-1] = ecrc_msb_first(words[:-1])
        _, verdict = single(words)
        assert verdict.error == ref.ECRC, f"seed {seed}: digest {words[-1]:08x} accepted"


def test_ecrc_ignores_type0_and_ep_only():
    words = ref.make_tlp("MWr32", [5, 6, 7])
    base = ref.ecrc(words)
    for bit in (24, 14):
        assert ref.ecrc([words[0] ^ (1 << bit)] + words[1:]) == base
    for bit in (0, 13, 15, 23, 25, 31):
        assert ref.ecrc([words[0] ^ (1 << bit)] + words[1:]) != base


# accepted TLPs

def test_every_kind_accepted_and_queued():
    expected = {"MRd32": ref.NP, "MRd64": ref.NP, "MWr32": ref.P, "MWr64": ref.P,
                "IORd": ref.NP, "IOWr": ref.NP, "CfgRd0": ref.NP, "CfgWr0": ref.NP,
                "CfgRd1": ref.NP, "CfgWr1": ref.NP, "Msg": ref.P, "MsgD": ref.P,
                "Cpl": ref.CPL, "CplD": ref.CPL}
    for kind, cls in expected.items():
        for ecrc_on in (False, True):
            words = gen_cases.tlp(kind, 3, ecrc_on=ecrc_on)
            block, verdict = single(words)
            assert verdict.error == 0, (kind, ecrc_on)
            assert verdict.cls == cls, kind
            queued = block.queues[cls]
            assert len(queued) == 1 and queued[0].header == verdict.header
            payload = ref.payload_of(words)
            assert len(queued[0].quads) == (len(payload) + 3) // 4


def test_payload_quads():
    words = ref.make_tlp("CplD", list(range(1, 10)))
    block, _ = single(words)
    quads = block.queues[ref.CPL][0].quads
    assert quads == [([1, 2, 3, 4], True, False, 0), ([5, 6, 7, 8], False, False, 0),
                     ([9, 0, 0, 0], False, True, 0)]
    block, _ = single(ref.make_tlp("MWr64", list(range(8)), ecrc_on=True))
    assert [q[3] for q in block.queues[ref.P][0].quads] == [0, 3]
    assert block.queues[ref.P][0].quads[0][1] and block.queues[ref.P][0].quads[-1][2]


def test_three_dword_header_padded():
    words = ref.make_tlp("MRd32")
    block, verdict = single(words)
    assert verdict.header == words[:3] + [0]
    assert ref.fab_hdr(verdict.header) & 0xFFFFFFFF == 0
    assert ref.fab_hdr(verdict.header) >> 96 == words[0]


def test_class_and_credits():
    assert ref.tlp_class(0x4A000000) == ref.CPL
    assert ref.tlp_class(0x0B000000) == ref.CPL
    assert ref.tlp_class(0x34000000) == ref.P
    assert ref.tlp_class(0x00000000) == ref.NP
    assert ref.tlp_class(0x40000000) == ref.P
    assert ref.tlp_class(0x44000000) == ref.NP
    assert ref.data_credits(0x40000000) == 256
    assert ref.data_credits(0x40000005) == 2
    assert ref.data_credits(0x00000005) == 0
    block, verdict = single(gen_cases.raw(0b010, 0b01011, 9, 1 + 9, 1))
    assert verdict.error == ref.MALFORMED and verdict.cls == ref.CPL
    assert block.freed_headers == [0, 0, 1] and block.freed_quads == [0, 0, 3]


# checks

def test_parity_error():
    words = ref.make_tlp("MWr32", [1, 2, 3])
    for position in range(len(words)):
        block, verdict = single(words, corrupt={(0, position)})
        assert verdict.error == ref.PARITY
        assert block.counters[ref.PARITY] == 1 and not block.queues[ref.P]


def test_malformed_cases():
    for name, words, error, bad_parity in gen_cases.cases():
        if error == ref.MALFORMED:
            _, verdict = single(words)
            assert verdict.error == ref.MALFORMED, name


def test_malformed_framing():
    good = ref.make_tlp("MRd32")
    stream = [(w, ref.MARK_VALID | (ref.MARK_START if i == 0 else 0)
               | (ref.MARK_END if i == 2 else 0)) for i, w in enumerate(good)]
    with_parity = [(w, m | (ref.MARK_PARITY if ref.parity_bit(w) else 0)) for w, m in stream]

    # gap inside the TLP
    block = ref.Rxtl()
    for word, mark in with_parity[:2] + [(0, 0)] + with_parity[2:]:
        block.dword(word, mark)
    assert [v.error for v in block.results] == [ref.MALFORMED]

    # start while open: the open TLP is malformed, the new one is fine
    block = ref.Rxtl()
    for word, mark in with_parity[:2] + with_parity:
        block.dword(word, mark)
    assert [v.error for v in block.results] == [ref.MALFORMED, 0]

    # stray end: no TLP counted
    block = ref.Rxtl()
    block.dword(with_parity[2][0], with_parity[2][1])
    assert block.results == [] and block.counters[ref.MALFORMED] == 0


def test_ecrc_error():
    words = ref.make_tlp("MWr32", [1, 2], ecrc_on=True)
    words[-1] ^= 4
    block, verdict = single(words)
    assert verdict.error == ref.ECRC and block.counters[ref.ECRC] == 1


def test_poisoned():
    block, verdict = single(ref.make_tlp("CplD", [1], poisoned=True))
    assert verdict.error == ref.POISONED and block.counters[ref.POISONED] == 1
    _, verdict = single(ref.make_tlp("CplD", [1], poisoned=True, ecrc_on=True))
    assert verdict.error == ref.POISONED


def test_priority():
    poisoned_short = ref.make_tlp("MWr32", [1, 2], poisoned=True)[:-1]
    assert single(poisoned_short, corrupt={(0, 0)})[1].error == ref.PARITY
    assert single(poisoned_short)[1].error == ref.MALFORMED
    bad = ref.make_tlp("MWr32", [1, 2], poisoned=True, ecrc_on=True)
    bad[-1] ^= 1
    assert single(bad)[1].error == ref.ECRC
    assert single(bad, corrupt={(0, 3)})[1].error == ref.PARITY


def test_generated_cases_agree():
    count = 0
    for name, words, error, bad_parity in gen_cases.cases():
        corrupt = {(0, i) for i in range(len(words))} if bad_parity else None
        _, verdict = single(words, corrupt=corrupt)
        assert verdict.error == error, name
        count += 1
    assert count >= 55


def test_cases_file_up_to_date():
    with open(gen_cases.OUTPUT) as handle:
        text = handle.read()
    assert text == gen_cases.render(gen_cases.cases()), "run python3 model/gen_cases.py"
    assert text.startswith("// generated by python3 model/gen_cases.py\n")
    words = [int(line, 16) for line in text.splitlines()[1:]]
    position = tlps = 0
    while words[position]:
        position += 1 + (words[position] & 0xFFFF)
        tlps += 1
    assert position == len(words) - 1 and tlps == len(gen_cases.cases())


# counters and log

def test_counters_saturate_and_clear():
    block = ref.Rxtl()
    block.counters[ref.POISONED] = 0xFFFE
    for _ in range(3):
        for data, marks in ref.pack_beats([ref.make_tlp("MRd32", poisoned=True)]):
            block.beat(data, marks)
    assert block.counters[ref.POISONED] == 0xFFFF
    block.clear_counter(ref.POISONED)
    assert block.counters[ref.POISONED] == 0


def test_log_holds_first_since_clear():
    first = ref.make_tlp("MWr64", [1], poisoned=True)
    second = ref.make_tlp("MRd32")[:2]
    block = ref.run([first, second, ref.make_tlp("Cpl")])
    assert block.log_status() == 0x81
    assert block.log_header == first[:4]
    block.clear_log()
    assert block.log_status() == 0
    for data, marks in ref.pack_beats([second]):
        block.beat(data, marks)
    assert block.log_status() == 0x11
    assert block.log_header == second + [0, 0]


def test_restart_drops_open_tlp_uncounted():
    block = ref.Rxtl()
    words = ref.make_tlp("MWr32", [1, 2, 3])
    for index, word in enumerate(words[:3]):
        mark = ref.MARK_VALID | (ref.MARK_START if index == 0 else 0)
        block.dword(word, mark | (ref.MARK_PARITY if ref.parity_bit(word) else 0))
    block.restart()
    assert len(block.results) == 1 and block.results[0].dropped
    assert sum(block.counters.values()) == 0 and not block.log_valid
    assert block.freed_headers[ref.P] == 1 and block.freed_quads[ref.P] == 1


# ordering checker

def arrivals(*specs):
    return [ref.Arrival(cls, ident, ro, ido) for cls, ident, ro, ido in specs]


def test_order_accepts_legal_sequences():
    seq = arrivals((ref.P, 1, False, False), (ref.NP, 2, False, True),
                   (ref.CPL, 1, True, False), (ref.P, 3, False, False))
    assert ref.check_order(seq, [0, 1, 2, 3]) is None
    assert ref.check_order(seq, [1, 2, 0, 3]) is None
    assert ref.check_order(seq, [2, 0, 3, 1]) is None


def test_order_catches_violations():
    seq = arrivals((ref.P, 1, False, False), (ref.NP, 1, False, True),
                   (ref.CPL, 2, False, False), (ref.P, 2, False, False),
                   (ref.CPL, 3, False, True))
    assert ref.check_order(seq, [3, 0, 1, 2, 4])[1] == 1
    assert ref.check_order(seq, [1, 0, 2, 3, 4])[1] == 2
    assert ref.check_order(seq, [2, 0, 1, 3, 4])[1] == 3
    assert ref.check_order(seq, [0, 1, 2, 4, 3]) is None
    # IDs 0x0011 and 0x0101 differ but hash alike, so IDO may not pass
    seq = arrivals((ref.P, 0x0011, False, False), (ref.NP, 0x0101, False, True))
    assert ref.check_order(seq, [1, 0])[1] == 2
    assert ref.check_order(seq, [1, 0], by_hash=False) is None


def test_order_matches_headers():
    tlps = [ref.make_tlp("MWr32", [1], ident=7), ref.make_tlp("MRd32", ident=8, attr_ido=True),
            ref.make_tlp("MRd32", ident=7, attr_ido=True)]
    headers = [ref.judge(t).header for t in tlps]
    seq = [ref.Arrival.from_header(h) for h in headers]
    assert seq[1].ido and seq[1].cls == ref.NP and seq[1].ident == 8
    assert ref.check_order(seq, [headers[1], headers[0], headers[2]]) is None
    assert ref.check_order(seq, [headers[0], headers[2], headers[1]])[1] == 1
    assert ref.check_order(seq, [headers[2], headers[0], headers[1]])[1] == 2
    assert ref.check_order(seq, [headers[0], [0, 0, 0, 0]])[1] == 0


# packing

def test_pack_gaps_and_starts():
    tlps = [ref.make_tlp("MRd32", ident=i) for i in range(12)]
    beats = ref.pack_beats(tlps)
    for data, marks in beats:
        assert len(data) == len(marks) == ref.BEAT_DWORDS
        assert sum(1 for m in marks if m & ref.MARK_START) <= ref.MAX_STARTS
    flat = [m for _, marks in beats for m in marks]
    starts = [i for i, m in enumerate(flat) if m & ref.MARK_START]
    ends = [i for i, m in enumerate(flat) if m & ref.MARK_END]
    assert len(starts) == 12 and len(ends) == 12
    for end, start in zip(ends, starts[1:]):
        assert start - end - 1 >= ref.GAP_DWORDS
    assert any(sum(1 for m in marks if m & ref.MARK_START) == 4 for _, marks in beats)


def test_pack_offsets_round_trip():
    rng = random.Random(5)
    kinds = list(gen_cases.KINDS)
    tlps = [gen_cases.tlp(rng.choice(kinds), i, ecrc_on=rng.random() < 0.5) for i in range(40)]
    offsets = [rng.randint(0, 17) for _ in tlps]
    block = ref.run(tlps, offsets=offsets)
    assert [v.dwords for v in block.results] == tlps
    assert all(v.error == 0 for v in block.results)
    starts = [i % ref.BEAT_DWORDS for i, (_, m) in enumerate(
        (w, m) for data, marks in ref.pack_beats(tlps, offsets=offsets)
        for w, m in zip(data, marks)) if m & ref.MARK_START]
    assert len(set(starts)) > 8


def test_lane_split():
    data = list(range(100, 116))
    marks = [ref.MARK_VALID | (i & 1) * ref.MARK_PARITY for i in range(16)]
    lanes = ref.beat_to_lanes(data, marks)
    for lane, (word, mark) in enumerate(lanes):
        for d in range(4):
            assert (word >> (32 * d)) & 0xFFFFFFFF == data[4 * lane + d]
            assert (mark >> (4 * d)) & 0xF == marks[4 * lane + d]


def main():
    tests = [(name, func) for name, func in globals().items()
             if name.startswith("test_") and callable(func)]
    passed = failed = 0
    for name, func in tests:
        try:
            func()
        except Exception as error:  # report and go on
            failed += 1
            print(f"{name} ... FAILED: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"{name} ... ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
