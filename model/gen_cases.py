#!/usr/bin/env python3
"""rxtl single-TLP cases"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rxtl_ref as ref  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPO, "tests", "cases", "ref_tlps.hex")
COMMAND = "python3 model/gen_cases.py"
BAD_PARITY = 1 << 20

KINDS = ("MRd32", "MRd64", "MWr32", "MWr64", "IORd", "IOWr", "CfgRd0", "CfgWr0",
         "CfgRd1", "CfgWr1", "Msg", "MsgD", "Cpl", "CplD")
WRITE_LENGTHS = {"MWr32": 5, "MWr64": 16, "IOWr": 1, "CfgWr0": 1, "CfgWr1": 1,
                 "MsgD": 3, "CplD": 9}


def payload(count, seed):
    return [(0x9E3779B9 * (seed * 131 + i + 1)) & 0xFFFFFFFF for i in range(count)]


def tlp(kind, seed, **options):
    return ref.make_tlp(kind, payload(WRITE_LENGTHS.get(kind, 0), seed),
                        ident=0x0100 + seed, tag=seed & 0xFF, **options)


def raw(fmt_bits, type_bits, length_field, extra, seed, td=False):
    """A TLP with any Fmt, Type and Length, and `extra` dwords after dword 1."""
    dw0 = (fmt_bits << 29) | (type_bits << 24) | (length_field & 0x3FF)
    words = [dw0, ((0x0200 + seed) << 16) | 0xFF] + payload(extra, seed)
    return ref.with_ecrc(words) if td else words


def cases():
    """Cases as (name, dwords, expected error, bad parity)."""
    table = []

    def add(name, words, error, bad_parity=False):
        table.append((name, words, error, bad_parity))

    # every kind accepted, without and with ECRC
    for seed, kind in enumerate(KINDS):
        add(f"{kind}", tlp(kind, seed, attr_ro=seed % 3 == 0, attr_ido=seed % 4 == 1), 0)
        add(f"{kind} with ECRC", tlp(kind, seed + 20, ecrc_on=True), 0)

    # corrupted ECRC
    for seed, kind in enumerate(("MWr32", "MRd64", "CplD", "Msg"), start=40):
        words = tlp(kind, seed, ecrc_on=True)
        words[-1] ^= 1 << (seed % 32)
        add(f"{kind} wrong ECRC dword", words, ref.ECRC)
    words = tlp("MWr64", 44, ecrc_on=True)
    words[5] ^= 0x00010000
    add("MWr64 payload bit flipped under ECRC", words, ref.ECRC)

    # poisoned, alone and under a valid ECRC
    add("MWr32 poisoned", tlp("MWr32", 50, poisoned=True), ref.POISONED)
    add("MRd32 poisoned", tlp("MRd32", 51, poisoned=True), ref.POISONED)
    add("CplD poisoned", tlp("CplD", 52, poisoned=True), ref.POISONED)
    add("MsgD poisoned with ECRC", tlp("MsgD", 53, poisoned=True, ecrc_on=True), ref.POISONED)

    # Fmt and Type not in the table
    add("Fmt 100", raw(0b100, 0b00000, 1, 1, 60), ref.MALFORMED)
    add("CplLk, Type 01011", raw(0b000, 0b01011, 1, 1, 61), ref.MALFORMED)
    add("MRdLk, Type 00001", raw(0b000, 0b00001, 1, 1, 62), ref.MALFORMED)
    add("IORd with 4-dword header", raw(0b001, 0b00010, 1, 2, 63), ref.MALFORMED)
    add("Msg with 3-dword header", raw(0b000, 0b10000, 0, 1, 64), ref.MALFORMED)

    # payload length out of range, dword count consistent
    add("MWr32 Length 129", raw(0b010, 0b00000, 129, 1 + 129, 70), ref.MALFORMED)
    add("CplD Length 200", raw(0b010, 0b01010, 200, 1 + 200, 71), ref.MALFORMED)
    add("MsgD Length 0 (1024)", raw(0b011, 0b10000, 0, 2 + 1024, 72), ref.MALFORMED)

    # IO and configuration writes with Length not 1
    add("IOWr Length 2", raw(0b010, 0b00010, 2, 1 + 2, 73), ref.MALFORMED)
    add("CfgWr0 Length 2", raw(0b010, 0b00100, 2, 1 + 2, 74), ref.MALFORMED)
    add("CfgWr1 Length 0 (1024)", raw(0b010, 0b00101, 0, 1 + 1, 75), ref.MALFORMED)

    # dword count differs from the size
    add("MWr32 one dword short", tlp("MWr32", 80)[:-1], ref.MALFORMED)
    add("MWr64 one dword long", tlp("MWr64", 81) + [0x12345678], ref.MALFORMED)
    add("MRd32 one dword long", tlp("MRd32", 82) + [0], ref.MALFORMED)
    add("Cpl two dwords", tlp("Cpl", 83)[:2], ref.MALFORMED)
    add("single dword", tlp("MRd32", 84)[:1], ref.MALFORMED)
    add("TD set, ECRC dword missing", tlp("CplD", 85, ecrc_on=True)[:-1], ref.MALFORMED)

    # parity on every dword wins over everything
    add("MWr32 parity", tlp("MWr32", 90), ref.PARITY, True)
    add("MRd64 parity", tlp("MRd64", 91), ref.PARITY, True)
    add("CplD parity", tlp("CplD", 92, ecrc_on=True), ref.PARITY, True)
    add("parity over malformed", raw(0b100, 0b00000, 1, 1, 93), ref.PARITY, True)
    bad_ecrc = tlp("MWr32", 94, ecrc_on=True)
    bad_ecrc[-1] ^= 0x80000000
    add("parity over wrong ECRC", bad_ecrc, ref.PARITY, True)
    add("parity over poisoned", tlp("MRd32", 95, poisoned=True), ref.PARITY, True)

    # priority of the other checks
    add("malformed over poisoned", tlp("MWr32", 96, poisoned=True)[:-1], ref.MALFORMED)
    bad_ecrc = raw(0b010, 0b00010, 3, 1 + 3, 97, td=True)
    bad_ecrc[-1] ^= 1
    add("malformed over wrong ECRC", bad_ecrc, ref.MALFORMED)
    bad_ecrc = tlp("CplD", 98, poisoned=True, ecrc_on=True)
    bad_ecrc[-1] ^= 0x10
    add("wrong ECRC over poisoned", bad_ecrc, ref.ECRC)
    return table


def verdict_of(words, bad_parity):
    return ref.judge(words, parity_ok=not bad_parity).error


def render(table):
    lines = [f"// generated by {COMMAND}"]
    for name, words, error, bad_parity in table:
        found = verdict_of(words, bad_parity)
        if found != error:
            raise ValueError(f"case '{name}': model gives {found}, case expects {error}")
        lines.append(f"{len(words) | error << 16 | (BAD_PARITY if bad_parity else 0):08x}")
        lines.extend(f"{word:08x}" for word in words)
    lines.append(f"{0:08x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    options = parser.parse_args()

    table = cases()
    try:
        text = render(table)
    except ValueError as error:
        raise SystemExit(str(error))
    if options.check:
        with open(options.output) as handle:
            if handle.read() != text:
                raise SystemExit(f"{options.output} is out of date, run {COMMAND}")
        print(f"{options.output}: {len(table)} cases, up to date")
        return
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"wrote {len(table)} cases to {options.output}")


if __name__ == "__main__":
    main()
