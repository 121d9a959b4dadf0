import hashlib

import pytest
from cryptography.hazmat.primitives import hashes
from cryptography.hazmat.primitives.kdf.hkdf import HKDFExpand

import gen_cases
from sse_model import *


# KNOWN ANSWERS
def test_sha384_abc():
    expected = ("cb00753f45a35e8bb5a03d699ac65007272c32ab0eded163"
                "1a8b605a43ff5bed8086072ba1e7cc2358baeca134c825a7")
    assert sha384(b"abc").hex() == expected


@pytest.mark.parametrize("key, data, expected", [
    (b"\x0b" * 20, b"Hi There",
     "afd03944d84895626b0825f4ab46907f15f9dadbe4101ec6"
     "82aa034c7cebc59cfaea9ea9076ede7f4af152e8b2fa9cb6"),
    (b"Jefe", b"what do ya want for nothing?",
     "af45d2e376484031617f78d2b58a6b1b9c7ef464f5a01b47"
     "e42ec3736322445e8e2240ca5e69e2c78b3239ecfab21649"),
])
def test_hmac_sha384_rfc4231(key, data, expected):
    assert hmac384(key, data).hex() == expected


GCM_CASES = [
    ("00" * 32, "00" * 12, "", "00" * 16,
     "cea7403d4d606b6e074ec5d3baf39d18", "d0d1c8a799996bf0265b98b5d48ab919"),
    ("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308",
     "cafebabefacedbaddecaf888",
     "feedfacedeadbeeffeedfacedeadbeefabaddad2",
     "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
     "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39",
     "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
     "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662",
     "76fc6ece0f4e1768cddf8853bb2d551b"),
]


@pytest.mark.parametrize("key, iv, aad, text, cipher, tag", GCM_CASES)
def test_gcm_aes256_known_answer(key, iv, aad, text, cipher, tag):
    group = KeyGroup(bytes.fromhex(key), bytes.fromhex(iv))
    sealed, computed = gcm_seal(group, bytes.fromhex(aad), bytes.fromhex(text))
    assert sealed.hex() == cipher
    assert computed.hex() == tag
    assert gcm_open(group, bytes.fromhex(aad), sealed, computed) == bytes.fromhex(text)


# KEY SCHEDULE
def test_bin_str_layout():
    info = bin_str(48, VERSION_RESET, b"req hs data", b"\xAA" * 48)
    assert info[:2] == b"\x30\x00"
    assert info[2:10] == b"spdm1.2 "
    assert info[10:21] == b"req hs data"
    assert len(info) == 2 + 8 + 11 + 48
    assert version_string(0x11) == b"spdm1.1 "


@pytest.mark.parametrize("label, context, length", [
    (b"req hs data", bytes(range(48)), 48),
    (b"key", b"", 32),
    (b"iv", b"", 12),
    (b"traffic upd", b"", 48),
])
def test_expand_is_hkdf_expand(label, context, length):
    secret = hashlib.sha384(b"secret").digest()
    info = bin_str(length, VERSION_RESET, label, context)
    reference = HKDFExpand(hashes.SHA384(), length, info).derive(secret)
    assert expand(secret, label, context, length, VERSION_RESET) == reference


def test_signing_digest_message():
    th = bytes(range(48))
    for index, text in enumerate(CONTEXT_STRINGS):
        message = b"dmtf-spdm-v1.2.*" * 4 + bytes(36 - len(text)) + text + th
        assert len(message) == 148
        assert signing_digest(th, index) == hashlib.sha384(message).digest()


def test_nonce_carries_sequence_little_endian():
    group = KeyGroup(bytes(32), bytes(range(12)), sequence=0x0102)
    nonce = group.nonce()
    assert nonce[0] == 0x00 ^ 0x02
    assert nonce[1] == 0x01 ^ 0x01
    assert nonce[2:] == bytes(range(2, 12))


def test_schedule_separates_directions():
    keys = handshake_schedule(bytes(range(48)), bytes(48), VERSION_RESET)
    assert keys[("hs", REQUEST)] != keys[("hs", RESPONSE)]
    assert keys["handshake"] == hmac384(bytes(48), bytes(range(48)))
    data = data_schedule(keys["handshake"], bytes(48), VERSION_RESET)
    assert data["master"] == hmac384(data["salt"], bytes(48))


# ENGINE
def ready_engine():
    engine = Engine()
    engine.sweep_done()
    return engine


def command(opcode, session=0, direction=0, bank=0, index=0):
    return opcode | session << 8 | direction << 9 | bank << 10 | index << 12


def receive(engine, frame):
    engine.receive(frame)
    engine.rx_idle()


def test_reset_values():
    engine = Engine()
    assert engine.read(ID) == (0x53534501, 0xFFFFFFFF)
    assert engine.read(VERSION)[0] == 0x12
    assert engine.write(CMD, command(HASH_INIT)) == NOT_READY
    engine.sweep_done()
    assert engine.write(CMD, command(HASH_INIT)) == OK


def test_receive_banks_and_overlong_frame():
    engine = ready_engine()
    receive(engine, b"a" * 10)
    receive(engine, b"b" * 20)
    engine.receive(b"c" * 30)
    assert engine.rx_full == [True, True] and engine.rx_pending
    engine.write(RX_RELEASE, 1)
    engine.rx_idle()
    assert engine.rx_length == [30, 20]
    engine.write(RX_RELEASE, 3)
    receive(engine, bytes(BANK_BYTES + 1))
    assert engine.irq_status & IRQ_RX_ERR
    assert engine.rx_full == [False, False]


def test_lane_and_bank_busy():
    engine = ready_engine()
    receive(engine, bytes(BANK_BYTES))
    engine.write(CMD, command(HASH_INIT, index=1))
    engine.finish(SHA)
    engine.write(ARG0, BANK_BYTES << 16)
    assert engine.write(CMD, command(HASH_UPDATE, bank=RX0, index=1)) == OK
    assert engine.write(CMD, command(HASH_INIT, index=2)) == BUSY
    assert engine.write(CMD, command(PKA_VERIFY, bank=RX0)) == BUSY
    engine.write(RX_RELEASE, 1)
    assert engine.rx_full[RX0]
    assert engine.read(RX_WIN)[1] == 0
    engine.finish(SHA)
    assert engine.read(SHA_RESULT) == (2, 0xFFFFFFFF)


def session_engine():
    engine = ready_engine()
    engine.sessions[0].th = sha384(b"transcript")
    engine.write(CMD, command(DERIVE_HS))
    engine.finish(SHA)
    engine.write(CMD, command(DERIVE_DATA))
    engine.finish(SHA)
    return engine


def seal_request(engine, group, text):
    aad = b"\x01\x00\x02\x00" + (len(text) + 16).to_bytes(2, "little")
    cipher, tag = gcm_seal(group, aad, text)
    group.sequence += 1
    receive(engine, aad + cipher + tag)
    engine.write(ARG0, 6 | len(text) << 16)


def test_key_update_previous_key():
    engine = session_engine()
    old = engine.sessions[0].current[REQUEST].copy()
    engine.write(CMD, command(KEY_UPDATE, direction=REQUEST))
    engine.finish(SHA)
    assert engine.slots_value()[0] == 1 << 4

    seal_request(engine, old, b"retry under the old key")
    engine.write(CMD, command(DECRYPT, bank=RX0))
    assert engine.finish(AES) == OK
    assert engine.read(AES_RESULT)[0] == 0x102
    assert engine.slots_value()[0] == 1 << 4
    engine.write(RX_RELEASE, 1)

    new = engine.sessions[0].current[REQUEST].copy()
    seal_request(engine, new, b"first record under the new key")
    engine.write(CMD, command(DECRYPT, bank=RX0))
    assert engine.finish(AES) == OK
    assert engine.read(AES_RESULT)[0] == 0x002
    assert engine.slots_value()[0] == 0
    engine.write(RX_RELEASE, 1)

    seal_request(engine, old, b"old key after the discard")
    before = bytes(engine.banks[RX0].data)
    engine.write(CMD, command(DECRYPT, bank=RX0))
    assert engine.finish(AES) == TAG_FAIL
    assert bytes(engine.banks[RX0].data) == before


def test_key_update_refused_during_encrypt():
    engine = session_engine()
    engine.banks[TX0].write(0, bytes(200))
    engine.write(ARG0, 6 | 100 << 16)
    assert engine.write(CMD, command(ENCRYPT, direction=RESPONSE, bank=TX0)) == OK
    assert engine.write(CMD, command(KEY_UPDATE, direction=RESPONSE)) == BUSY
    assert engine.write(CMD, command(KEY_UPDATE, direction=REQUEST)) == OK
    engine.finish(AES)
    engine.finish(SHA)
    assert engine.write(CMD, command(KEY_UPDATE, direction=RESPONSE)) == OK


def test_slot_capture_and_push():
    engine = session_engine()
    group = engine.sessions[0].current[REQUEST].copy()
    key = bytes(range(100, 140))
    seal_request(engine, group, bytes(10) + key + bytes(6))
    engine.write(ARG1, 16 | 40 << 16)
    engine.write(CMD, command(DECRYPT, bank=RX0, index=3))
    assert engine.finish(AES) == OK
    assert engine.slots[3] == key
    assert engine.banks[RX0].read(16, 40) == bytes(40)
    assert engine.write(CMD, command(KEY_PUSH, index=2)) == NO_KEY
    engine.write(ARG2, 0x7 << 8 | 0x42)
    assert engine.write(CMD, command(KEY_PUSH, index=3)) == OK
    frame = engine.key_frames.pop()
    assert [beat[0] for beat in frame] == [int.from_bytes(key[4 * i:4 * i + 4], "little") for i in range(10)]
    assert all(beat[1:3] == (0x42, 0x7) for beat in frame)
    assert [beat[3] for beat in frame] == [False] * 9 + [True]


def test_pka_discards_and_reset():
    engine = ready_engine()
    receive(engine, bytes(range(200)))
    engine.write(ARG0, 8)
    engine.write(ARG1, 16)
    engine.write(ARG2, TX0 << 12)
    engine.write(CMD, command(PKA_ECDHE, session=1, bank=RX0))
    header = engine.pka_requests.pop()[0][0]
    number = header >> 16
    assert header & 0xFF == PKA_OP_ECDHE
    body = [(i, False) for i in range(17)] + [(17, True)]
    assert engine.pka_respond([(header + (1 << 16), False)] + body) == [False]
    assert engine.pka_respond([(header, False)] + body[:-2] + [(0, True)]) == [False]
    assert engine.irq_status & IRQ_PKA_DISCARD
    engine.reset_core()
    engine.sweep_done()
    assert engine.pka_respond([(header, False)] + body) == [False]
    receive(engine, bytes(range(200)))
    engine.write(ARG0, 8)
    engine.write(ARG1, 16)
    engine.write(ARG2, TX0 << 12)
    engine.write(CMD, command(PKA_ECDHE, session=1, bank=RX0))
    fresh = engine.pka_requests.pop()[0][0]
    assert fresh >> 16 == (number + 1) & 0xFFFF
    assert engine.pka_respond([(fresh, False)] + body) == [True]
    assert engine.finish(PKA) == OK
    assert engine.sessions[1].ecdhe == bytes_of(range(12, 18))


# SCENARIOS
@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_scenario_files(name, tmp_path):
    first = gen_cases.CASES[name]()
    first.save(tmp_path)
    lines = (tmp_path / f"{name}.hex").read_text().splitlines()
    assert len(lines) == len(first.steps) <= gen_cases.SCRIPT_DEPTH
    assert all(len(line) == 32 and int(line, 16) >= 0 for line in lines)
    assert lines[-1].startswith("ff")
    text = (tmp_path / f"{name}.txt").read_text().splitlines()
    assert "generated by model/gen_cases.py" in text[0]
    assert first.steps == gen_cases.CASES[name]().steps
