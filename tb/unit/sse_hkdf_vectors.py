import hashlib
import hmac
import random
import struct
import sys

OP_HASH_INIT = 0x01
OP_HASH_UPDATE = 0x02
OP_HASH_FINAL = 0x03
OP_DERIVE_HS = 0x10
OP_DERIVE_DATA = 0x11
OP_KEY_UPDATE = 0x12
OP_SIGN_DIGEST = 0x13
OP_VERIFY_WRITE = 0x14
OP_VERIFY_CHECK = 0x15
OP_CHECK_CS = 0xF0
OP_CHECK_KS = 0xF1

CONTEXT_STRINGS = [
    b"responder-key_exchange_rsp signing",
    b"requester-finish signing",
    b"responder-challenge_auth signing",
]
VERSION = b"spdm1.2 "


def hmac384(key, message):
    return hmac.new(key, message, hashlib.sha384).digest()


def expand(secret, label, context, length):
    info = length.to_bytes(2, "little") + VERSION + label + context
    return hmac384(secret, info + b"\x01")[:length]


class Model:
    def __init__(self, rng):
        self.ks = [0] * 256
        self.cs = [0] * 256
        self.banks = [bytearray(rng.randrange(256) for _ in range(4096)) for _ in range(4)]
        self.contexts = [b""] * 4
        self.th = [b""] * 2
        self.lines = []
        for session in range(2):
            self.put_ks(session * 0x70, bytes(rng.randrange(256) for _ in range(48)))

    def put_ks(self, address, data):
        data = data + b"\x00" * (-len(data) % 8)
        for i in range(len(data) // 8):
            self.ks[address + i] = int.from_bytes(data[8 * i:8 * i + 8], "little")

    def get_ks(self, address, length):
        data = b"".join(self.ks[address + i].to_bytes(8, "little") for i in range(6))
        return data[:length]

    def put_cs(self, address, data):
        for i in range(len(data) // 8):
            self.cs[address + i] = int.from_bytes(data[8 * i:8 * i + 8], "little")

    def check_cs(self, address, count):
        for i in range(count):
            self.lines.append((OP_CHECK_CS | (address + i) << 8, self.cs[address + i]))

    def check_ks(self, address, count):
        for i in range(count):
            self.lines.append((OP_CHECK_KS | (address + i) << 8, self.ks[address + i]))

    def command(self, opcode, session=0, direction=0, index=0, bank=0, offset=0, length=0,
                offset2=0, length2=0, bank2=0, status=0, event=0):
        word0 = (opcode | session << 8 | direction << 9 | index << 12 | bank << 16 | offset << 20
                 | length << 32 | status << 48 | event << 52)
        word1 = offset2 | length2 << 16 | bank2 << 32
        self.lines.append((word0, word1))

    def write_group(self, address, secret):
        key = expand(secret, b"key", b"", 32)
        iv = expand(secret, b"iv", b"", 12)
        self.put_ks(address, key + iv[:8] + iv[8:12] + b"\x00" * 4 + b"\x00" * 16)

    def hash_init(self, index):
        self.contexts[index] = b""
        self.command(OP_HASH_INIT, index=index)
        self.check_cs(index * 0x20 + 0x18, 1)

    def hash_update(self, index, bank, offset, length):
        self.contexts[index] += bytes(self.banks[bank][offset:offset + length])
        self.command(OP_HASH_UPDATE, index=index, bank=bank, offset=offset, length=length)
        self.cs[index * 0x20 + 0x18] = len(self.contexts[index])
        self.check_cs(index * 0x20 + 0x18, 1)

    def hash_final(self, index, session, bank2=None, offset2=0):
        digest = hashlib.sha384(self.contexts[index]).digest()
        self.th[session] = digest
        self.put_cs(0x80 + 8 * session, digest)
        if bank2 is None:
            self.command(OP_HASH_FINAL, index=index, session=session)
        else:
            self.banks[bank2][offset2:offset2 + 48] = digest
            self.command(OP_HASH_FINAL, index=index, session=session, offset2=offset2, length2=48,
                         bank2=bank2)
        self.check_cs(0x80 + 8 * session, 6)

    def derive_hs(self, session):
        base = session * 0x70
        handshake = hmac384(b"\x00" * 48, self.get_ks(base, 48))
        self.put_ks(base + 0x06, handshake)
        th = self.th[session]
        for direction, label in ((0, b"req hs data"), (1, b"rsp hs data")):
            secret = expand(handshake, label, th, 48)
            self.put_ks(base + 0x0C + 6 * direction, secret)
            self.put_ks(base + 0x18 + 6 * direction, expand(secret, b"finished", b"", 48))
            self.write_group(base + 0x48 + 8 * direction, secret)
        self.command(OP_DERIVE_HS, session=session, event=0b0011)
        self.check_ks(base, 0x68)

    def derive_data(self, session):
        base = session * 0x70
        th = self.th[session]
        salt = expand(self.get_ks(base + 0x06, 48), b"derived", b"", 48)
        master = hmac384(salt, b"\x00" * 48)
        self.put_ks(base + 0x24, salt)
        self.put_ks(base + 0x2A, master)
        for direction, label in ((0, b"req app data"), (1, b"rsp app data")):
            secret = expand(master, label, th, 48)
            self.put_ks(base + 0x30 + 6 * direction, secret)
            self.write_group(base + 0x48 + 8 * direction, secret)
        self.put_ks(base + 0x3C, expand(master, b"exp master", th, 48))
        self.command(OP_DERIVE_DATA, session=session, event=0b0011)
        self.check_ks(base, 0x68)

    def key_update(self, session, direction):
        base = session * 0x70
        current = base + 0x48 + 8 * direction
        for i in range(8):
            self.ks[current + 0x10 + i] = self.ks[current + i]
        secret = expand(self.get_ks(base + 0x30 + 6 * direction, 48), b"traffic upd", b"", 48)
        self.put_ks(base + 0x30 + 6 * direction, secret)
        self.write_group(current, secret)
        self.command(OP_KEY_UPDATE, session=session, direction=direction, event=0b0101)
        self.check_ks(base, 0x68)

    def verify_data(self, session, direction):
        key = self.get_ks(session * 0x70 + 0x18 + 6 * direction, 48)
        return hmac384(key, self.th[session])

    def verify_write(self, session, direction, bank, offset):
        self.banks[bank][offset:offset + 48] = self.verify_data(session, direction)
        self.command(OP_VERIFY_WRITE, session=session, direction=direction, bank=bank, offset=offset)

    def verify_check(self, session, direction, bank, offset, corrupt):
        data = bytearray(self.verify_data(session, direction))
        if corrupt:
            data[47] ^= 0x01
        self.banks[bank][offset:offset + 48] = data
        self.command(OP_VERIFY_CHECK, session=session, direction=direction, bank=bank,
                     offset=offset, status=5 if corrupt else 0)

    def sign_digest(self, session, index):
        context = CONTEXT_STRINGS[index]
        message = b"dmtf-spdm-v1.2.*" * 4 + b"\x00" * (36 - len(context)) + context + self.th[session]
        assert len(message) == 148
        self.put_cs(0x90, hashlib.sha384(message).digest())
        self.command(OP_SIGN_DIGEST, session=session, index=index)
        self.check_cs(0x90, 6)


def write_words(path, words):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:016x}\n")


def main():
    out_dir = sys.argv[1]
    rng = random.Random(1202)
    model = Model(rng)
    initial_ks = list(model.ks)
    initial_banks = [bytes(b) for b in model.banks]

    model.hash_init(0)
    model.hash_update(0, 0, 3, 200)
    model.hash_update(0, 1, 1001, 77)
    model.hash_update(0, 0, 4000, 96)
    model.hash_final(0, 0, bank2=2, offset2=13)
    model.hash_init(1)
    model.hash_update(1, 1, 0, 128)
    model.hash_update(1, 0, 8, 1)
    model.hash_update(1, 1, 9, 111)
    model.hash_final(1, 1)
    model.derive_hs(0)
    model.verify_write(0, 1, 3, 7)
    model.verify_check(0, 0, 1, 2000, corrupt=False)
    model.verify_check(0, 0, 1, 2101, corrupt=True)
    model.hash_update(0, 0, 10, 1000)
    model.hash_final(0, 0)
    model.sign_digest(0, 1)
    model.derive_data(0)
    model.key_update(0, 1)
    model.key_update(0, 0)
    model.key_update(0, 1)
    model.derive_hs(1)
    model.sign_digest(1, 2)
    model.sign_digest(1, 0)
    model.command(0x07, status=2)
    model.hash_init(2)
    model.hash_update(2, 0, 0, 128)
    model.hash_update(2, 0, 0, 4096)
    model.hash_final(2, 1)

    # the rx banks hold the compare values from the start
    initial_banks[1] = bytes(model.banks[1])
    lines = []
    for word0, word1 in model.lines:
        lines.extend((word0, word1))
    lines.extend((0xFF, 0))
    write_words(f"{out_dir}/hkdf_commands.hex", lines)
    write_words(f"{out_dir}/hkdf_ks.hex", initial_ks)
    bank_words = []
    for image in initial_banks + [bytes(b) for b in model.banks]:
        bank_words.extend(struct.unpack("<512Q", image))
    write_words(f"{out_dir}/hkdf_banks.hex", bank_words)


if __name__ == "__main__":
    main()
