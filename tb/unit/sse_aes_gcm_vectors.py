#!/usr/bin/env python3

import argparse
import os
import random
from pathlib import Path

from cryptography.hazmat.primitives.ciphers.aead import AESGCM

BANK_BYTES = 4096
STORE_WORDS = 256
SLOT_BASE = 0xE0


def group_base(session, direction, previous):
    return session * 0x70 + 0x48 + 8 * direction + (0x10 if previous else 0)


def write_group(store, base, key, iv, seq):
    for w in range(4):
        store[base + w] = int.from_bytes(key[8 * w:8 * w + 8], "little")
    store[base + 4] = int.from_bytes(iv[0:8], "little")
    store[base + 5] = int.from_bytes(iv[8:12], "little")
    store[base + 6] = seq
    store[base + 7] = 0


def nonce(iv, seq):
    low = bytes(a ^ b for a, b in zip(iv[0:8], seq.to_bytes(8, "little")))
    return low + iv[8:12]


def write_bytes(path, data):
    words = [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]
    path.write_text("".join(f"{w:016x}\n" for w in words))


def write_words(path, words):
    path.write_text("".join(f"{w:016x}\n" for w in words))


class Case:
    def __init__(self, rng, name, decrypt, aad_length, text_length, session=0, direction=0, bank=None,
                 slot_offset=None, slot=0, prev_valid=False, use_prev=False, corrupt=None, stall=True,
                 timed=0, reset_sweep=False):
        self.name = name
        self.decrypt = decrypt
        self.aad_length = aad_length
        self.text_length = text_length
        self.session = session
        self.direction = direction
        self.bank = bank if bank is not None else (rng.randrange(2) if decrypt else 2 + rng.randrange(2))
        self.slot_enable = slot_offset is not None
        self.slot_offset = slot_offset or 0
        self.slot = slot
        self.prev_valid = prev_valid
        self.stall = stall
        self.timed = timed
        self.reset_sweep = reset_sweep

        store = [rng.getrandbits(64) for _ in range(STORE_WORDS)]
        keys = {}
        for previous in (False, True):
            key = rng.randbytes(32)
            iv = rng.randbytes(12)
            seq = rng.choice([0, rng.getrandbits(16), rng.getrandbits(64), (1 << 64) - 1])
            write_group(store, group_base(session, direction, previous), key, iv, seq)
            keys[previous] = (key, iv, seq)
        for k in range(4):
            for w in range(8):
                store[SLOT_BASE + 8 * k + w] = rng.getrandbits(64) if w < 5 else 0

        aad = rng.randbytes(aad_length)
        plain = rng.randbytes(text_length)
        bank_in = bytearray(rng.randbytes(BANK_BYTES))
        key, iv, seq = keys[use_prev]
        sealed = AESGCM(key).encrypt(nonce(iv, seq), plain, aad)
        cipher, tag = sealed[:text_length], sealed[text_length:]
        text_end = aad_length + text_length
        bank_in[0:aad_length] = aad

        store_out = list(store)
        if decrypt:
            bank_in[aad_length:text_end] = cipher
            bank_in[text_end:text_end + 16] = tag
            if corrupt == "tag":
                bank_in[text_end + 5] ^= 0x10
            elif corrupt == "text":
                bank_in[aad_length + text_length // 2] ^= 0x01
            bank_out = bytearray(bank_in)
            ok = corrupt is None and (use_prev is False or prev_valid)
        else:
            bank_in[aad_length:text_end] = plain
            bank_out = bytearray(bank_in)
            bank_out[aad_length:text_end] = cipher
            bank_out[text_end:text_end + 16] = tag
            ok = True

        self.status = 0 if ok else 4
        self.used_prev = ok and decrypt and use_prev
        self.prev_discard = ok and decrypt and prev_valid and not use_prev
        self.slot_events = ok and self.slot_enable
        if ok:
            base = group_base(session, direction, use_prev)
            store_out[base + 6] = (seq + 1) % (1 << 64)
            if decrypt:
                bank_out[aad_length:text_end] = plain
            if self.slot_enable:
                slot_bytes = bytes(bank_out[self.slot_offset:self.slot_offset + 40])
                bank_out[self.slot_offset:self.slot_offset + 40] = bytes(40)
                for w in range(5):
                    store_out[SLOT_BASE + 8 * slot + w] = int.from_bytes(slot_bytes[8 * w:8 * w + 8], "little")

        self.bank_in = bytes(bank_in)
        self.bank_out = bytes(bank_out)
        self.store_in = store
        self.store_out = store_out

    def descriptor(self):
        value = self.aad_length
        value |= self.text_length << 16
        value |= self.slot_offset << 32
        value |= self.slot << 48
        value |= int(self.decrypt) << 52
        value |= self.session << 53
        value |= self.direction << 54
        value |= self.bank << 56
        value |= int(self.slot_enable) << 58
        value |= int(self.prev_valid) << 59
        value |= int(self.stall) << 60
        value |= self.status << 64
        value |= int(self.used_prev) << 68
        value |= int(self.prev_discard) << 69
        value |= int(self.slot_events) << 70
        value |= self.timed << 72
        value |= int(self.reset_sweep) << 75
        value |= 1 << 127
        return value


def build(rng):
    cases = []
    lengths = [(6, 0), (14, 1), (6, 15), (14, 16), (6, 17), (14, 100), (6, 4000), (0, 33)]
    for index, (aad, text) in enumerate(lengths):
        cases.append(Case(rng, f"encrypt_{aad}_{text}", False, aad, text,
                          session=index % 2, direction=(index // 2) % 2))
    for index, (aad, text) in enumerate(lengths):
        cases.append(Case(rng, f"decrypt_{aad}_{text}", True, aad, text,
                          session=(index + 1) % 2, direction=(index // 2) % 2))
    cases.append(Case(rng, "slot_lane3", True, 14, 100, slot_offset=14 + 21, slot=2))
    cases.append(Case(rng, "slot_lane0", True, 6, 64, slot_offset=6 + 8, slot=1, session=1))
    cases.append(Case(rng, "slot_text_end", True, 14, 57, slot_offset=14 + 17, slot=3, direction=1))
    cases.append(Case(rng, "slot_tag_fail", True, 14, 100, slot_offset=14 + 3, slot=0, corrupt="tag"))
    cases.append(Case(rng, "tag_fail", True, 6, 17, corrupt="tag"))
    cases.append(Case(rng, "text_fail", True, 14, 100, corrupt="text", session=1, direction=1))
    cases.append(Case(rng, "previous_key", True, 14, 100, prev_valid=True, use_prev=True, direction=1))
    cases.append(Case(rng, "previous_key_slot", True, 6, 48, prev_valid=True, use_prev=True,
                      slot_offset=6 + 5, slot=1, session=1))
    cases.append(Case(rng, "previous_not_valid", True, 14, 16, prev_valid=False, use_prev=True))
    cases.append(Case(rng, "previous_both_fail", True, 6, 100, prev_valid=True, corrupt="tag", session=1))
    cases.append(Case(rng, "current_discards", True, 6, 33, prev_valid=True, session=1, direction=1))
    cases.append(Case(rng, "timed_short", False, 14, 160, stall=False, timed=1))
    cases.append(Case(rng, "timed_long", False, 14, 4000, stall=False, timed=2))
    cases.append(Case(rng, "timed_decrypt", True, 14, 4000, stall=False, timed=3))
    cases.append(Case(rng, "slot_reset_frame", True, 0, 2400, slot_offset=1600, slot=1, bank=0,
                      reset_sweep=True))
    cases.append(Case(rng, "slot_reset_unaligned", True, 6, 200, slot_offset=6 + 143, slot=3, session=1,
                      direction=1, prev_valid=True, use_prev=True, reset_sweep=True))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    cases = build(rng)
    lines = []
    names = []
    for index, case in enumerate(cases):
        write_bytes(out / f"bank_in_{index}.hex", case.bank_in)
        write_bytes(out / f"bank_out_{index}.hex", case.bank_out)
        write_words(out / f"store_in_{index}.hex", case.store_in)
        write_words(out / f"store_out_{index}.hex", case.store_out)
        lines.append(f"{case.descriptor():032x}\n")
        names.append(f"{index} {case.name}\n")
    (out / "cases.hex").write_text("".join(lines))
    (out / "cases.txt").write_text("".join(names))
    print(f"{len(cases)} cases in {out}")


if __name__ == "__main__":
    main()
