import argparse
import math
import os
import random

from sse_model import *

# SCRIPT OPS
OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_REG_POLL = 0x03
OP_WAIT_IRQ = 0x04
OP_DELAY = 0x05
OP_RESET = 0x06
OP_RX_BEAT = 0x10
OP_RX_WAIT = 0x11
OP_TX_EXPECT = 0x12
OP_TX_WAIT = 0x13
OP_PKA_REQ = 0x20
OP_PKA_RSP = 0x21
OP_PKA_WAIT = 0x22
OP_KEY_EXPECT = 0x30
OP_KEY_WAIT = 0x31
OP_MARK = 0x40
OP_FIGURE = 0x41
OP_END = 0xFF

OP_NAMES = {
    OP_REG_WRITE: "REG_WRITE", OP_REG_READ: "REG_READ", OP_REG_POLL: "REG_POLL",
    OP_WAIT_IRQ: "WAIT_IRQ", OP_DELAY: "DELAY", OP_RESET: "RESET", OP_RX_BEAT: "RX_BEAT",
    OP_RX_WAIT: "RX_WAIT", OP_TX_EXPECT: "TX_EXPECT", OP_TX_WAIT: "TX_WAIT",
    OP_PKA_REQ: "PKA_REQ", OP_PKA_RSP: "PKA_RSP", OP_PKA_WAIT: "PKA_WAIT",
    OP_KEY_EXPECT: "KEY_EXPECT", OP_KEY_WAIT: "KEY_WAIT", OP_MARK: "MARK",
    OP_FIGURE: "FIGURE", OP_END: "END",
}

# PKA_RSP FLAGS
RSP_LAST = 1 << 0
RSP_HEADER = 1 << 1
RSP_WRONG_NUMBER = 1 << 2
RSP_AT_ONCE = 1 << 3

FIGURE_SHA = 0
FIGURE_GCM = 1

SCRIPT_DEPTH = 65536
FULL = 0xFFFFFFFF


def register_name(address):
    if RX_WIN <= address < RX_WIN + 0x400:
        return f"RX_WIN+0x{address - RX_WIN:03x}"
    if TX_WIN <= address < TX_WIN + 0x400:
        return f"TX_WIN+0x{address - TX_WIN:03x}"
    return REGISTER_NAMES.get(address, f"0x{address:03x}")


def check(condition, message):
    if not condition:
        raise ModelError(message)


class Firmware:
    """Register-level driver that writes script steps and runs the model alongside."""

    def __init__(self, name, seed):
        self.name = name
        self.engine = Engine()
        self.random = random.Random(seed)
        self.steps = []
        self.lines = []

    # SCRIPT STEPS
    def step(self, op, text, flags=0, arg16=0, arg32=0, data=0):
        word = (op << 120) | (flags << 112) | (arg16 << 96) | (arg32 << 64) | data
        self.lines.append(f"{len(self.steps):05d}  {word:032x}  {OP_NAMES[op]:<10} {text}")
        self.steps.append(word)

    def section(self, title):
        self.lines.append(f"# {title}")

    def delay(self, cycles):
        self.step(OP_DELAY, f"{cycles} cycles", arg32=cycles)

    def mark(self, index):
        self.step(OP_MARK, f"mark {index}", arg16=index)

    def figure(self, name, first, second, divisor):
        arg16 = first[0] | first[1] << 4 | second[0] << 8 | second[1] << 12
        label = ("sha_block_cycles", "gcm_block_cycles")[name]
        self.step(OP_FIGURE, f"{label} = (marks {first[0]}->{first[1]} - marks {second[0]}->{second[1]}) / {divisor}",
                  flags=name, arg16=arg16, arg32=divisor)

    def end(self):
        engine = self.engine
        check(not any(lane.busy for lane in engine.lanes), "a lane is still running at the end")
        check(not engine.tx_queue and not engine.rx_pending and not engine.key_frames,
              "a stream still has work at the end")
        self.step(OP_END, "")

    # REGISTER PORT
    def write(self, address, value, note=""):
        self.engine.write(address, value)
        self.step(OP_REG_WRITE, f"{register_name(address)} = 0x{value:08x} {note}".rstrip(),
                  arg16=address, arg32=value)

    def read(self, address, mask=FULL, expect=None, note=""):
        if expect is None:
            value, known = self.engine.read(address)
            mask &= known
        else:
            value = expect
        text = f"{register_name(address)} & 0x{mask:08x} == 0x{value & mask:08x} {note}".rstrip()
        self.step(OP_REG_READ, text, arg16=address, arg32=value & mask, data=mask)
        return value

    def poll(self, address, value, mask, limit=0, note=""):
        text = f"{register_name(address)} & 0x{mask:08x} == 0x{value:08x} {note}".rstrip()
        self.step(OP_REG_POLL, text, arg16=address, arg32=value, data=mask | limit << 32)

    def wait_ready(self):
        self.poll(STATUS, 1, 1, note="store sweep done")
        self.engine.sweep_done()

    def reset(self, core=False, register=False, key=False, nanoseconds=0):
        flags = int(core) | int(register) << 1 | int(key) << 2
        self.step(OP_RESET, f"core {int(core)} register {int(register)} key {int(key)}",
                  flags=flags, arg32=nanoseconds)
        if core:
            self.engine.reset_core()
        if key:
            self.engine.reset_key()

    # INTERRUPTS
    def enable_irq(self, bits):
        if self.engine.irq_enable != bits:
            self.write(IRQ_ENABLE, bits)

    def clear_irq(self, bits):
        self.write(IRQ_STATUS, bits, note="clear")

    def prepare_irq(self, bits):
        if self.engine.irq_status & bits:
            self.clear_irq(self.engine.irq_status & bits)
        self.enable_irq(bits)

    def wait_irq(self, bits, timeout=0):
        self.step(OP_WAIT_IRQ, f"bits 0x{bits:03x}", arg32=timeout)

    # COMMANDS
    def set_args(self, arg0, arg1, arg2):
        for address, value in ((ARG0, arg0), (ARG1, arg1), (ARG2, arg2)):
            if self.engine.args[address - ARG0] != value:
                self.write(address, value)

    def issue(self, opcode, session=0, direction=0, bank=0, index=0, arg0=0, arg1=0, arg2=0,
              expect=OK, response=None, at_once=False):
        self.set_args(arg0, arg1, arg2)
        value = opcode | session << 8 | direction << 9 | bank << 10 | index << 12
        name = OPCODE_NAMES.get(opcode, f"opcode 0x{opcode:02x}")
        outcome = self.engine.write(CMD, value)
        check(outcome == expect, f"{self.name}: {name} gives {STATUS_NAMES[outcome]}, scenario wants {STATUS_NAMES[expect]}")

        # expectations go ahead of the write that starts the traffic
        for beats in self.engine.pka_requests:
            self.expect_request(beats)
        self.engine.pka_requests = []
        if response is not None:
            self.respond(response, at_once)
        self.expect_keys()

        self.step(OP_REG_WRITE, f"CMD = 0x{value:08x} {name} session {session} direction {direction} "
                  f"bank {BANK_NAMES[bank]} index {index}", arg16=CMD, arg32=value)
        self.read(ISSUE, note=STATUS_NAMES[outcome])
        return outcome

    def wait(self, lane, expect=OK, irq=False):
        address = RESULT_REGISTERS[lane]
        if irq:
            self.wait_irq(LANE_IRQ[lane])
        else:
            self.poll(address, 0x2, 0x3, note=f"{LANE_NAMES[lane]} done")
        status = self.engine.finish(lane)
        check(status == expect, f"{self.name}: {LANE_NAMES[lane]} lane ends {STATUS_NAMES[status]}, scenario wants {STATUS_NAMES[expect]}")
        if irq:
            self.read(IRQ_STATUS, mask=LANE_IRQ[lane])
            self.clear_irq(LANE_IRQ[lane])
        self.read(address, note=STATUS_NAMES[status])

    def run(self, opcode, expect=OK, irq=False, **fields):
        lane = lane_of(opcode)
        if irq:
            self.prepare_irq(LANE_IRQ[lane])
        self.issue(opcode, **fields)
        if lane == PKA:
            self.pka_wait()
        self.wait(lane, expect, irq)

    # WINDOWS
    def select(self, bank):
        if bank in (RX0, RX1):
            value = (self.engine.window & ~1) | (bank - RX0)
        else:
            value = (self.engine.window & ~2) | (bank - TX0) << 1
        if value != self.engine.window:
            self.write(WINDOW, value)

    def write_bank(self, bank, offset, data):
        self.select(bank)
        store = self.engine.banks[bank]
        for half in range(offset // 4, (offset + len(data) + 3) // 4):
            word = bytearray(store.data[4 * half:4 * half + 4])
            for i in range(4):
                position = 4 * half + i
                if offset <= position < offset + len(data):
                    word[i] = data[position - offset]
                elif not store.known[position]:
                    word[i] = 0
            self.write(TX_WIN + half, int.from_bytes(word, "little"))

    def read_bank(self, bank, offset, length, expect_zero=False):
        self.select(bank)
        base = RX_WIN if bank in (RX0, RX1) else TX_WIN
        for half in range(offset // 4, (offset + length + 3) // 4):
            mask = 0
            for i in range(4):
                if offset <= 4 * half + i < offset + length:
                    mask |= 0xFF << (8 * i)
            if expect_zero:
                self.read(base + half, mask=mask, expect=0, note="held")
            else:
                self.read(base + half, mask=mask)

    # MESSAGE STREAMS
    def receive(self, frame, wait=True, irq=False, noisy_keep=False):
        if irq:
            self.prepare_irq(IRQ_RX0 | IRQ_RX1)
        landed = len(self.engine.rx_landed)
        self.engine.receive(frame)
        beats = beats_of(frame)
        for number, (data, keep, last) in enumerate(beats):
            if last:
                unused = 8 - (len(frame) - 8 * number)
                noise = self.random.getrandbits(8 * unused) if unused else 0
                data |= noise << (64 - 8 * unused) if unused else 0
            elif noisy_keep:
                keep = self.random.getrandbits(8)
            self.step(OP_RX_BEAT, f"beat {number} keep 0x{keep:02x}{' last' if last else ''}",
                      flags=int(last), arg16=keep, data=data)
        new = self.engine.rx_landed[landed:]
        if irq:
            check(new and new[-1] is not None, "an interrupt wait needs a frame that lands")
            bit = IRQ_RX0 << new[-1]
            self.wait_irq(bit)
            self.read(IRQ_STATUS, mask=bit)
            self.clear_irq(bit)
        if wait:
            self.rx_wait()
        return new[-1] if new else None

    def rx_wait(self):
        self.step(OP_RX_WAIT, "")
        self.engine.rx_idle()

    def release(self, bank):
        self.write(RX_RELEASE, 1 << bank, note=BANK_NAMES[bank])

    def send(self, bank, length, wait=True, irq=False):
        bit = IRQ_TX0 << (bank - TX0)
        if irq:
            self.prepare_irq(bit)
        value = length | (bank - TX0) << 16
        self.engine.write(TX_SEND, value)
        beats = self.engine.tx_frames.pop() if self.engine.tx_frames else []
        for number, (data, keep, last) in enumerate(beats):
            self.step(OP_TX_EXPECT, f"beat {number} keep 0x{keep:02x}{' last' if last else ''}",
                      flags=int(last), arg16=keep, data=data)
        self.step(OP_REG_WRITE, f"TX_SEND = 0x{value:08x} {BANK_NAMES[bank]} {length} bytes",
                  arg16=TX_SEND, arg32=value)
        if irq:
            self.wait_irq(bit)
            self.tx_wait()
            self.read(IRQ_STATUS, mask=bit)
            self.clear_irq(bit)
        elif wait:
            self.tx_wait()

    def tx_wait(self):
        self.step(OP_TX_WAIT, "")
        self.engine.tx_idle()

    # ACCELERATOR LINK
    def expect_request(self, beats):
        for number, (data, last, header) in enumerate(beats):
            flags = int(last) | int(header) << 1
            data = data & ~(0xFFFF << 16) if header else data
            self.step(OP_PKA_REQ, f"beat {number}{' header' if header else ''}{' last' if last else ''}",
                      flags=flags, data=data)

    def respond(self, frames, at_once=False):
        """Frames are lists of (data, last, header) with header None, 'match' or 'wrong'."""
        captured = self.engine.last_request_number
        words = []
        for frame in frames:
            for number, (data, last, header) in enumerate(frame):
                flags = int(last) | (RSP_AT_ONCE if at_once else 0)
                if header == "match":
                    flags |= RSP_HEADER
                    words.append((data | captured << 16, last))
                elif header == "wrong":
                    flags |= RSP_WRONG_NUMBER
                    words.append((data | ((captured + 1) & 0xFFFF) << 16, last))
                else:
                    words.append((data, last))
                kind = f" header {header}" if header else ""
                self.step(OP_PKA_RSP, f"beat {number}{kind}{' last' if last else ''}{' at once' if at_once else ''}",
                          flags=flags, data=data)
        return self.engine.pka_respond(words)

    def pka_wait(self):
        self.step(OP_PKA_WAIT, "")

    # KEY PORT
    def expect_keys(self):
        for frame in self.engine.key_frames:
            for data, stream, slot, last in frame:
                self.step(OP_KEY_EXPECT, f"0x{data:08x} stream 0x{stream:02x} slot {slot}{' last' if last else ''}",
                          flags=int(last), arg16=stream | slot << 8, arg32=data)
        self.engine.key_frames = []

    def key_wait(self):
        self.step(OP_KEY_WAIT, "")

    # OUTPUT
    def save(self, folder):
        check(len(self.steps) <= SCRIPT_DEPTH, f"{self.name} has {len(self.steps)} steps")
        with open(os.path.join(folder, f"{self.name}.hex"), "w") as out:
            for word in self.steps:
                out.write(f"{word:032x}\n")
        with open(os.path.join(folder, f"{self.name}.txt"), "w") as out:
            out.write(f"# generated by model/gen_cases.py ({self.name}, {len(self.steps)} steps)\n")
            for line in self.lines:
                out.write(line + "\n")


# MESSAGES
SPDM_TYPE = 0x05
EXCHANGE_OFFSET = 41
OPAQUE_OFFSET = 137
SIGNATURE_OFFSET = 151


def span(offset, length=0):
    return offset | length << 16


def key_exchange(rng, public_key, request_id):
    opaque = rng.randbytes(20)
    return (bytes([0x12, 0xE4, 0x00, 0x00]) + request_id.to_bytes(2, "little") + bytes(2)
            + rng.randbytes(32) + public_key + len(opaque).to_bytes(2, "little") + opaque)


def exchange_header(rng, response_id):
    return (bytes([SPDM_TYPE, 0x12, 0x64, 0x00, 0x00]) + response_id.to_bytes(2, "little")
            + bytes(2) + rng.randbytes(32))


def exchange_opaque(rng):
    return (12).to_bytes(2, "little") + rng.randbytes(12)


def secured_payload(rng, message, pad):
    application = bytes([SPDM_TYPE]) + message
    return len(application).to_bytes(2, "little") + application + rng.randbytes(pad)


def record_header(session_id, text_length):
    return session_id.to_bytes(4, "little") + (text_length + 16).to_bytes(2, "little")


def pka_frame(operation, payload, header="match", beats=None, filler=None):
    words = [int.from_bytes(payload[i:i + 8], "little") for i in range(0, len(payload), 8)]
    entries = [(operation, header)] + [(word, None) for word in words]
    if beats is not None:
        while len(entries) < beats:
            entries.append((filler.getrandbits(64), None))
        entries = entries[:beats]
    return [(data, i == len(entries) - 1, kind) for i, (data, kind) in enumerate(entries)]


class Requester:
    """The far end of a session: the same key schedule over its own copy of the transcript."""

    def __init__(self, secret, request_id, response_id, version=VERSION_RESET):
        self.secret = secret
        self.session_id = request_id | response_id << 16
        self.request_id = request_id
        self.response_id = response_id
        self.version = version
        self.transcript = bytearray()
        self.keys = {}
        self.groups = [None, None]

    def th(self):
        return sha384(bytes(self.transcript))

    def derive_handshake(self):
        self.keys.update(handshake_schedule(self.secret, self.th(), self.version))
        self.groups = [traffic_keys(self.keys[("hs", direction)], self.version)
                       for direction in (REQUEST, RESPONSE)]

    def derive_data(self):
        self.keys.update(data_schedule(self.keys["handshake"], self.th(), self.version))
        self.groups = [traffic_keys(self.keys[("data", direction)], self.version)
                       for direction in (REQUEST, RESPONSE)]

    def update(self, direction):
        secret = update_secret(self.keys[("data", direction)], self.version)
        self.keys[("data", direction)] = secret
        old = self.groups[direction]
        self.groups[direction] = traffic_keys(secret, self.version)
        return old

    def verify_data(self, direction):
        return hmac384(self.keys[("finished", direction)], self.th())

    def seal(self, payload, group=None):
        group = group or self.groups[REQUEST]
        aad = record_header(self.session_id, len(payload))
        cipher, tag = gcm_seal(group, aad, payload)
        group.sequence += 1
        return aad + cipher + tag

    def open(self, record):
        group = self.groups[RESPONSE]
        text = gcm_open(group, record[:6], record[6:-16], record[-16:])
        check(text is not None, "the requester cannot open a response record")
        group.sequence += 1
        return text


# FIRMWARE SEQUENCES
def respond_record(firmware, requester, session, bank, message, pad=5, irq=False):
    payload = secured_payload(firmware.random, message, pad)
    firmware.write_bank(bank, 0, record_header(requester.session_id, len(payload)) + payload)
    firmware.run(ENCRYPT, session=session, direction=RESPONSE, bank=bank, arg0=span(6, len(payload)), irq=irq)
    record = firmware.engine.banks[bank].read(0, len(payload) + 22)
    check(requester.open(record) == payload, "response record differs at the requester")
    firmware.send(bank, len(record), irq=irq)
    return payload


def take_record(firmware, requester, session, payload, group=None, expect=OK, irq=False, slot=None, corrupt=None):
    record = requester.seal(payload, group)
    if corrupt is not None:
        record = bytearray(record)
        record[corrupt] ^= 0x01
        record = bytes(record)
    bank = firmware.receive(record, irq=irq)
    firmware.read(RX0_LEN + bank)
    arg1 = 0 if slot is None else span(slot[1], 40)
    index = 0 if slot is None else slot[0]
    firmware.run(DECRYPT, session=session, direction=REQUEST, bank=bank, index=index,
           arg0=span(6, len(payload)), arg1=arg1, expect=expect, irq=irq)
    firmware.read_bank(bank, 0, len(record) if expect == TAG_FAIL else len(record) - 16)
    return bank


def establish(firmware, session, requester, peer_public, own_public, tx_bank=TX0):
    """Short handshake without signature or FINISH, enough to reach data keys."""
    firmware.section(f"SHORT HANDSHAKE, SESSION {session}")
    rng = firmware.random
    request = key_exchange(rng, peer_public, requester.request_id)
    bank = firmware.receive(bytes([SPDM_TYPE]) + request)
    firmware.run(HASH_INIT, index=session)
    firmware.run(HASH_UPDATE, index=session, bank=bank, arg0=span(1, len(request)))
    requester.transcript += request

    firmware.write_bank(tx_bank, 0, exchange_header(rng, requester.response_id))
    firmware.write_bank(tx_bank, OPAQUE_OFFSET, exchange_opaque(rng))
    response = pka_frame(PKA_OP_ECDHE, own_public + requester.secret)
    firmware.run(PKA_ECDHE, session=session, bank=bank, arg0=span(EXCHANGE_OFFSET), arg1=span(EXCHANGE_OFFSET),
           arg2=tx_bank << 12, response=[response])
    firmware.release(bank)
    firmware.run(HASH_UPDATE, index=session, bank=tx_bank, arg0=span(1, SIGNATURE_OFFSET - 1))
    requester.transcript += firmware.engine.banks[tx_bank].read(1, SIGNATURE_OFFSET - 1)

    firmware.run(HASH_FINAL, session=session, index=session)
    firmware.run(DERIVE_HS, session=session)
    requester.derive_handshake()
    firmware.run(VERIFY_WRITE, session=session, direction=RESPONSE, bank=tx_bank, arg0=span(SIGNATURE_OFFSET))
    check(firmware.engine.banks[tx_bank].read(SIGNATURE_OFFSET, 48) == requester.verify_data(RESPONSE),
          "ResponderVerifyData differs")
    firmware.run(HASH_UPDATE, index=session, bank=tx_bank, arg0=span(SIGNATURE_OFFSET, 48))
    requester.transcript += firmware.engine.banks[tx_bank].read(SIGNATURE_OFFSET, 48)
    firmware.send(tx_bank, SIGNATURE_OFFSET + 48)

    firmware.run(HASH_FINAL, session=session, index=session)
    firmware.run(DERIVE_DATA, session=session)
    requester.derive_data()


# SHA-384 ROUND SUMS
# The engine adds the new a of every round from two carry-save terms, which
# hashlib cannot show. The round model gives them, so that message blocks can
# be picked whose round sums carry through long runs of propagating bits.
WORD_MASK = (1 << 64) - 1


def first_primes(count):
    primes = []
    candidate = 2
    while len(primes) < count:
        if all(candidate % prime for prime in primes if prime * prime <= candidate):
            primes.append(candidate)
        candidate += 1
    return primes


def cube_root(value):
    root = 1 << ((value.bit_length() + 2) // 3)
    while True:
        step = (2 * root + value // (root * root)) // 3
        if step >= root:
            break
        root = step
    while root ** 3 > value:
        root -= 1
    return root


ROUND_CONSTANTS = [cube_root(prime << 192) & WORD_MASK for prime in first_primes(80)]
SHA384_IV = [math.isqrt(prime << 128) & WORD_MASK for prime in first_primes(16)[8:]]


def rotate(word, count):
    return (word >> count | word << (64 - count)) & WORD_MASK


def carry_save(x, y, z):
    return x ^ y ^ z, ((x & y | x & z | y & z) << 1) & WORD_MASK


def round_sums(state, block):
    """Chaining value after one block, and the two terms of the new a in each round."""
    schedule = [int.from_bytes(block[8 * i:8 * i + 8], "big") for i in range(16)]
    for t in range(16, 80):
        low = schedule[t - 15]
        high = schedule[t - 2]
        sigma0 = rotate(low, 1) ^ rotate(low, 8) ^ low >> 7
        sigma1 = rotate(high, 19) ^ rotate(high, 61) ^ high >> 6
        schedule.append((schedule[t - 16] + sigma0 + schedule[t - 7] + sigma1) & WORD_MASK)

    a, b, c, d, e, f, g, h = state
    terms = []
    for t in range(80):
        hkw = (h + ROUND_CONSTANTS[t] + schedule[t]) & WORD_MASK
        choose = (e & f) ^ (~e & g & WORD_MASK)
        majority = (a & b) ^ (a & c) ^ (b & c)
        big_sigma0 = rotate(a, 28) ^ rotate(a, 34) ^ rotate(a, 39)
        big_sigma1 = rotate(e, 14) ^ rotate(e, 18) ^ rotate(e, 41)
        sum1, carry1 = carry_save(hkw, choose, majority)
        sum2, carry2 = carry_save(big_sigma1, big_sigma0, sum1)
        sum3, carry3 = carry_save(sum2, carry2, carry1)
        terms.append((sum3, carry3))
        e_next = (d + hkw + choose + big_sigma1) & WORD_MASK
        a, b, c, d, e, f, g, h = (sum3 + carry3) & WORD_MASK, a, b, c, e_next, e, f, g
    chained = [(x + y) & WORD_MASK for x, y in zip(state, (a, b, c, d, e, f, g, h))]
    return chained, terms


def long_carries(x, y, run=16):
    """Top bits of the runs of propagating bits in x + y that a carry generated just below crosses."""
    propagate = x ^ y
    runs = propagate
    for shift in (1, 2, 4, 8):
        runs &= runs >> shift
    found = set()
    while runs:
        low = (runs & -runs).bit_length() - 1
        runs &= runs - 1
        top = low + run - 1
        if low == 0 or top > 62:
            continue
        base = max(0, low - run)
        mask = (1 << (low - base)) - 1
        if ((x >> base & mask) + (y >> base & mask)) >> (low - base):
            found.add(top)
    return found


def carry_message(rng, first=18, blocks=32):
    """Message blocks whose round sums for a carry through 16 bits ending at each position from first to 62."""
    state = SHA384_IV
    wanted = set(range(first, 63))
    message = b""
    while wanted and len(message) < 128 * blocks:
        block = rng.randbytes(128)
        chained, terms = round_sums(state, block)
        reached = set()
        for x, y in terms:
            reached |= long_carries(x, y) & wanted
        if reached:
            wanted -= reached
            message += block
            state = chained
    return message


# SCENARIOS
def session_case():
    firmware = Firmware("session", seed=1201)
    rng = firmware.random
    engine = firmware.engine
    peer_public = rng.randbytes(96)
    own_public = rng.randbytes(96)
    requester = Requester(rng.randbytes(48), 0xA5C3, 0x1E70)
    signature = rng.randbytes(96)

    firmware.section("BRING-UP")
    firmware.wait_ready()
    firmware.read(ID)
    firmware.read(VERSION)
    firmware.read(STATUS)
    firmware.read(SLOTS)

    firmware.section("VCA AND CERTIFICATE CHAIN DIGEST FROM FIRMWARE MEMORY")
    vca = rng.randbytes(166)
    firmware.write_bank(TX1, 5, vca)
    firmware.run(HASH_INIT, index=0, irq=True)
    firmware.run(HASH_UPDATE, index=0, bank=TX1, arg0=span(5, len(vca)), irq=True)
    requester.transcript += vca

    firmware.section("KEY_EXCHANGE")
    request = key_exchange(rng, peer_public, requester.request_id)
    bank = firmware.receive(bytes([SPDM_TYPE]) + request, irq=True)
    firmware.read(RX_STATUS)
    firmware.read(RX0_LEN + bank)
    firmware.read_bank(bank, 0, 8)
    firmware.run(HASH_UPDATE, index=0, bank=bank, arg0=span(1, len(request)), irq=True)
    requester.transcript += request

    firmware.section("KEY_EXCHANGE_RSP: ECDHE")
    firmware.write_bank(TX0, 0, exchange_header(rng, requester.response_id))
    firmware.write_bank(TX0, OPAQUE_OFFSET, exchange_opaque(rng))
    response = pka_frame(PKA_OP_ECDHE, own_public + requester.secret)
    firmware.run(PKA_ECDHE, session=0, bank=bank, arg0=span(EXCHANGE_OFFSET), arg1=span(EXCHANGE_OFFSET),
           arg2=TX0 << 12, response=[response], irq=True)
    firmware.read_bank(TX0, EXCHANGE_OFFSET, 96)
    firmware.release(bank)
    firmware.read(RX_STATUS)

    firmware.section("KEY_EXCHANGE_RSP: SIGNATURE")
    firmware.run(HASH_UPDATE, index=0, bank=TX0, arg0=span(1, SIGNATURE_OFFSET - 1))
    requester.transcript += engine.banks[TX0].read(1, SIGNATURE_OFFSET - 1)
    firmware.run(HASH_FINAL, session=0, index=0, arg1=span(1003, 48), arg2=TX1 << 12)
    check(engine.sessions[0].th == requester.th(), "transcript digest differs")
    firmware.read_bank(TX1, 1003, 48)
    firmware.run(SIGN_DIGEST, session=0, index=0)
    check(engine.signing == signing_digest(requester.th(), 0), "signing digest differs")
    firmware.run(PKA_SIGN, arg1=span(SIGNATURE_OFFSET), arg2=TX0 << 12,
           response=[pka_frame(PKA_OP_SIGN, signature)])
    firmware.run(HASH_UPDATE, index=0, bank=TX0, arg0=span(SIGNATURE_OFFSET, 96))
    requester.transcript += signature

    firmware.section("KEY_EXCHANGE_RSP: HANDSHAKE KEYS AND RESPONDERVERIFYDATA")
    verify_offset = SIGNATURE_OFFSET + 96
    firmware.run(HASH_FINAL, session=0, index=0)
    firmware.run(DERIVE_HS, session=0, irq=True)
    requester.derive_handshake()
    firmware.run(VERIFY_WRITE, session=0, direction=RESPONSE, bank=TX0, arg0=span(verify_offset))
    verify = engine.banks[TX0].read(verify_offset, 48)
    check(verify == requester.verify_data(RESPONSE), "ResponderVerifyData differs")
    firmware.run(HASH_UPDATE, index=0, bank=TX0, arg0=span(verify_offset, 48))
    requester.transcript += verify
    firmware.send(TX0, verify_offset + 48, irq=True)
    firmware.read(TX_STATUS)

    # the retried FINISH below carries the same header, so the transcript already holds it
    firmware.section("FINISH WITH CORRUPTED REQUESTERVERIFYDATA")
    finish = bytes([0x12, 0xE5, 0x00, 0x00])
    requester.transcript += finish
    good = requester.verify_data(REQUEST)
    bad = bytearray(good)
    bad[17] ^= 0x40
    payload = secured_payload(rng, finish + bytes(bad), 3)
    bank = take_record(firmware, requester, 0, payload, irq=True)
    firmware.run(HASH_UPDATE, index=0, bank=bank, arg0=span(9, 4))
    firmware.run(HASH_FINAL, session=0, index=0)
    firmware.run(VERIFY_CHECK, session=0, direction=REQUEST, bank=bank, arg0=span(13), expect=MISMATCH)
    firmware.release(bank)

    firmware.section("FINISH")
    payload = secured_payload(rng, finish + good, 3)
    bank = take_record(firmware, requester, 0, payload)
    firmware.run(VERIFY_CHECK, session=0, direction=REQUEST, bank=bank, arg0=span(13), irq=True)
    firmware.run(HASH_UPDATE, index=0, bank=bank, arg0=span(13, 48))
    requester.transcript += good
    firmware.release(bank)

    firmware.section("FINISH_RSP UNDER THE HANDSHAKE KEY")
    finish_response = bytes([0x12, 0x65, 0x00, 0x00])
    payload = secured_payload(rng, finish_response, 9)
    firmware.write_bank(TX1, 0, record_header(requester.session_id, len(payload)) + payload)
    firmware.run(HASH_UPDATE, index=0, bank=TX1, arg0=span(9, 4))
    requester.transcript += finish_response
    firmware.run(HASH_FINAL, session=0, index=0)
    firmware.run(ENCRYPT, session=0, direction=RESPONSE, bank=TX1, arg0=span(6, len(payload)), irq=True)
    record = engine.banks[TX1].read(0, len(payload) + 22)
    check(requester.open(record) == payload, "FINISH_RSP differs at the requester")
    firmware.send(TX1, len(record))

    firmware.section("DATA KEYS")
    firmware.run(DERIVE_DATA, session=0, irq=True)
    requester.derive_data()

    firmware.section("APPLICATION RECORDS")
    for number, (length, pad) in enumerate(((37, 11), (203, 0))):
        message = bytes([0x12, 0xE0, number, 0x00]) + rng.randbytes(length)
        bank = take_record(firmware, requester, 0, secured_payload(rng, message, pad), irq=number == 0)
        firmware.release(bank)
        answer = bytes([0x12, 0x60, number, 0x00]) + rng.randbytes(length + 29)
        respond_record(firmware, requester, 0, TX0 if number == 0 else TX1, answer, pad=7, irq=number == 1)

    firmware.section("IDLE")
    firmware.read(STATUS)
    firmware.read(IRQ_STATUS)
    firmware.clear_irq(IRQ_ALL)
    firmware.read(IRQ_STATUS)
    firmware.end()
    return firmware


def key_update_case():
    firmware = Firmware("key_update", seed=1202)
    rng = firmware.random
    engine = firmware.engine
    peer_public = rng.randbytes(96)
    own_public = rng.randbytes(96)
    requester = Requester(rng.randbytes(48), 0x3C11, 0x3C22)

    firmware.wait_ready()
    establish(firmware, 1, requester, peer_public, own_public, tx_bank=TX1)

    firmware.section("KEY_UPDATE OF THE REQUEST DIRECTION")
    update = bytes([0x12, 0xE9, 0x01, 0x5A])
    bank = take_record(firmware, requester, 1, secured_payload(rng, update, 4))
    firmware.release(bank)
    firmware.run(KEY_UPDATE, session=1, direction=REQUEST)
    old = requester.update(REQUEST)
    firmware.read(SLOTS)
    respond_record(firmware, requester, 1, TX0, bytes([0x12, 0x69, 0x01, 0x5A]))

    firmware.section("RETRY UNDER THE PREVIOUS KEY")
    bank = take_record(firmware, requester, 1, secured_payload(rng, update, 4), group=old)
    check(engine.lanes[AES].used_previous, "the retry should use the previous key")
    firmware.read(SLOTS)
    firmware.release(bank)
    respond_record(firmware, requester, 1, TX0, bytes([0x12, 0x69, 0x01, 0x5A]))

    firmware.section("FIRST RECORD UNDER THE NEW KEY")
    verify_new_key = bytes([0x12, 0xE9, 0x02, 0x5B])
    bank = take_record(firmware, requester, 1, secured_payload(rng, verify_new_key, 10))
    check(engine.sessions[1].previous[REQUEST] is None, "the previous key should be gone")
    firmware.read(SLOTS)
    firmware.release(bank)
    respond_record(firmware, requester, 1, TX0, bytes([0x12, 0x69, 0x02, 0x5B]))

    firmware.section("OLD KEY REFUSED AFTER THE DISCARD")
    bank = take_record(firmware, requester, 1, secured_payload(rng, update, 4), group=old, expect=TAG_FAIL)
    firmware.release(bank)

    firmware.section("KEY_UPDATE REFUSED WHILE A LONG ENCRYPT RUNS")
    message = bytes([0x12, 0x60, 0x00, 0x00]) + rng.randbytes(3993)
    payload = secured_payload(rng, message, 0)
    firmware.write_bank(TX0, 0, record_header(requester.session_id, len(payload)) + payload)
    firmware.issue(ENCRYPT, session=1, direction=RESPONSE, bank=TX0, arg0=span(6, len(payload)))
    firmware.issue(KEY_UPDATE, session=1, direction=RESPONSE, expect=BUSY)
    firmware.issue(DERIVE_DATA, session=1, expect=BUSY)
    firmware.read(AES_RESULT, mask=0x3, expect=0x1, note="still busy")
    firmware.read_bank(TX0, 0, 8, expect_zero=True)
    firmware.wait(AES)
    record = engine.banks[TX0].read(0, len(payload) + 22)
    check(requester.open(record) == payload, "long record differs at the requester")
    firmware.send(TX0, len(record))

    firmware.section("KEY_UPDATE OF THE RESPONSE DIRECTION")
    firmware.run(KEY_UPDATE, session=1, direction=RESPONSE)
    requester.update(RESPONSE)
    firmware.read(SLOTS)
    respond_record(firmware, requester, 1, TX1, bytes([0x12, 0x60, 0x01, 0x00]) + rng.randbytes(61))
    bank = take_record(firmware, requester, 1, secured_payload(rng, bytes([0x12, 0xE0, 0x01, 0x00]), 2))
    firmware.release(bank)
    firmware.end()
    return firmware


def key_prog_message(stream, key_set, key, ifv):
    ide_km = bytes([0x00, 0x02, 0x00, 0x00, stream, 0x00, key_set, 0x00]) + key + ifv
    return (bytes([0x12, 0xFE, 0x00, 0x00]) + (3).to_bytes(2, "little") + bytes([2])
            + (1).to_bytes(2, "little") + len(ide_km).to_bytes(2, "little") + ide_km)


KEY_OFFSET = 28


def key_prog_case():
    firmware = Firmware("key_prog", seed=1203)
    rng = firmware.random
    engine = firmware.engine
    peer_public = rng.randbytes(96)
    own_public = rng.randbytes(96)
    requester = Requester(rng.randbytes(48), 0x7001, 0x7002)
    keys = [rng.randbytes(40) for _ in range(3)]

    firmware.wait_ready()
    establish(firmware, 0, requester, peer_public, own_public)

    firmware.section("KEY_PROG INTO SLOT 2")
    message = key_prog_message(0x15, 0x09, keys[0][:32], keys[0][32:])
    bank = take_record(firmware, requester, 0, secured_payload(rng, message, 5), slot=(2, KEY_OFFSET))
    check(engine.slots[2] == keys[0], "slot 2 holds the wrong key")
    firmware.read(SLOTS)
    firmware.release(bank)
    ack = bytes([0x12, 0x7E, 0x00, 0x00, 0x03, 0x00, 0x02, 0x00, 0x01, 0x00, 0x08,
                 0x00, 0x03, 0x00, 0x00, 0x15, 0x00, 0x09, 0x00])
    respond_record(firmware, requester, 0, TX0, ack)

    firmware.section("PUSH OF SLOT 2")
    firmware.run(KEY_PUSH, index=2, arg2=0x15 | 0x9 << 8)
    firmware.key_wait()

    firmware.section("PUSH OF AN EMPTY SLOT")
    firmware.issue(KEY_PUSH, index=1, arg2=0x16 | 0x1 << 8, expect=NO_KEY)

    # the rejected record's sequence number is used again by the next one
    firmware.section("KEY_PROG WITH A BAD TAG INTO THE VALID SLOT")
    message = key_prog_message(0x15, 0x09, keys[1][:32], keys[1][32:])
    payload = secured_payload(rng, message, 5)
    bank = take_record(firmware, requester, 0, payload, slot=(2, KEY_OFFSET), corrupt=6 + len(payload) + 3,
                       expect=TAG_FAIL)
    requester.groups[REQUEST].sequence -= 1
    check(engine.slots[2] == keys[0], "slot 2 lost its key")
    firmware.read(SLOTS)
    firmware.release(bank)

    firmware.section("PUSH SENDS THE OLD KEY WHOLE")
    firmware.run(KEY_PUSH, index=2, arg2=0x2A | 0x3 << 8)
    firmware.key_wait()

    firmware.section("KEY_PROG INTO SLOTS 2 AND 0")
    for slot, key in ((2, keys[1]), (0, keys[2])):
        message = key_prog_message(0x20 + slot, slot, key[:32], key[32:])
        bank = take_record(firmware, requester, 0, secured_payload(rng, message, 1 + slot), slot=(slot, KEY_OFFSET))
        firmware.release(bank)
    firmware.read(SLOTS)
    firmware.run(KEY_PUSH, index=0, arg2=0x20 | 0x0 << 8)
    firmware.run(KEY_PUSH, index=2, arg2=0x22 | 0x2 << 8)
    firmware.key_wait()
    firmware.end()
    return firmware


def errors_case():
    firmware = Firmware("errors", seed=1204)
    rng = firmware.random
    requester = Requester(rng.randbytes(48), 0x0E01, 0x0E02)

    firmware.wait_ready()
    establish(firmware, 0, requester, rng.randbytes(96), rng.randbytes(96))

    # the rejected record's sequence number is used again by the next one
    firmware.section("TAG FAILURE")
    payload = secured_payload(rng, bytes([0x12, 0xE0, 0x00, 0x00]) + rng.randbytes(40), 3)
    bank = take_record(firmware, requester, 0, payload, corrupt=20, expect=TAG_FAIL)
    requester.groups[REQUEST].sequence -= 1
    firmware.release(bank)
    bank = take_record(firmware, requester, 0, payload)
    firmware.release(bank)

    firmware.section("BOTH RECEIVE BANKS FULL")
    frames = [bytes([SPDM_TYPE, 0x12, 0x84 + i, 0x00, 0x00]) + rng.randbytes(15 + 22 * i) for i in range(3)]
    firmware.receive(frames[0])
    firmware.receive(frames[1], noisy_keep=True)
    firmware.receive(frames[2], wait=False)
    firmware.delay(400)
    firmware.read(RX_STATUS)
    firmware.read(RX0_LEN)
    firmware.read(RX1_LEN)
    firmware.release(RX0)
    firmware.rx_wait()
    firmware.read(RX_STATUS)
    firmware.read(RX0_LEN)
    firmware.read_bank(RX0, 0, len(frames[2]))
    firmware.select(RX1)
    firmware.read_bank(RX1, 0, len(frames[1]))
    firmware.write(RX_RELEASE, 3, note="rx0 and rx1")
    firmware.read(RX_STATUS)

    firmware.section("OVERLONG FRAME")
    check(firmware.receive(rng.randbytes(BANK_BYTES + 5)) is None, "the overlong frame should be dropped")
    firmware.read(IRQ_STATUS, mask=IRQ_RX_ERR)
    firmware.read(RX_STATUS)
    firmware.clear_irq(IRQ_RX_ERR)
    bank = firmware.receive(rng.randbytes(BANK_BYTES), noisy_keep=True)
    firmware.read(RX0_LEN + bank)
    firmware.read_bank(bank, BANK_BYTES - 12, 12)

    firmware.section("BUSY REFUSALS")
    firmware.run(HASH_INIT, index=1)
    firmware.issue(HASH_UPDATE, index=1, bank=bank, arg0=span(0, BANK_BYTES))
    firmware.issue(HASH_INIT, index=2, expect=BUSY)
    firmware.issue(PKA_VERIFY, bank=bank, expect=BUSY)
    firmware.read_bank(bank, 0, 8, expect_zero=True)
    firmware.release(bank)
    firmware.read(SHA_RESULT, mask=0x3, expect=0x1, note="still busy")
    firmware.wait(SHA)
    firmware.read(RX_STATUS)

    firmware.section("BAD ARGUMENTS")
    firmware.issue(0x7F, expect=BAD_ARG)
    firmware.issue(HASH_UPDATE, index=1, bank=RX1, arg0=span(0, 16), expect=BAD_ARG)
    firmware.issue(HASH_UPDATE, index=1, bank=bank, arg0=span(4000, 97), expect=BAD_ARG)
    firmware.issue(VERIFY_WRITE, session=0, direction=RESPONSE, bank=TX0, arg0=span(BANK_BYTES - 47), expect=BAD_ARG)
    firmware.issue(ENCRYPT, session=0, direction=RESPONSE, bank=bank, arg0=span(6, 16), expect=BAD_ARG)
    firmware.issue(PKA_SIGN, arg1=span(4001), arg2=TX0 << 12, expect=BAD_ARG)
    firmware.issue(PKA_SIGN, arg1=span(BANK_BYTES - 32), arg2=TX0 << 12, expect=BAD_ARG)
    firmware.run(HASH_FINAL, session=0, index=0, arg1=span(BANK_BYTES - 48, 48), arg2=TX1 << 12)
    firmware.read_bank(TX1, BANK_BYTES - 48, 48)
    firmware.write_bank(TX1, 0, rng.randbytes(1024))
    firmware.set_args(span(6, 100), 0, 0)
    firmware.send(TX1, 1024, wait=False)
    firmware.issue(ENCRYPT, session=0, direction=RESPONSE, bank=TX1, arg0=span(6, 100), expect=BAD_ARG)
    firmware.tx_wait()
    firmware.release(bank)

    firmware.section("ACCELERATOR RESPONSES THAT DO NOT MATCH")
    firmware.run(SIGN_DIGEST, session=0, index=2)
    firmware.write_bank(TX0, 200, rng.randbytes(120))
    firmware.issue(PKA_SIGN, arg1=span(208), arg2=TX0 << 12)
    firmware.pka_wait()
    firmware.respond([pka_frame(PKA_OP_SIGN, rng.randbytes(96), header="wrong")], at_once=True)
    firmware.respond([pka_frame(PKA_OP_ECDHE, rng.randbytes(96), beats=13)], at_once=True)
    firmware.respond([pka_frame(PKA_OP_SIGN, rng.randbytes(96), beats=8)], at_once=True)
    firmware.respond([pka_frame(PKA_OP_SIGN, rng.randbytes(96), beats=15, filler=rng)], at_once=True)
    firmware.pka_wait()
    firmware.read(PKA_RESULT, mask=0x3, expect=0x1, note="still busy")
    firmware.read(STATUS, mask=0x28, expect=0x28, note="PKA lane busy, request outstanding")
    firmware.read(IRQ_STATUS, mask=IRQ_PKA_DISCARD)
    firmware.clear_irq(IRQ_PKA_DISCARD)
    check(firmware.respond([pka_frame(PKA_OP_SIGN, rng.randbytes(96))], at_once=True) == [True],
          "the true response should be taken")
    firmware.pka_wait()
    firmware.wait(PKA)
    firmware.read_bank(TX0, 200, 120)
    firmware.read(IRQ_STATUS, mask=IRQ_PKA_DISCARD)

    firmware.section("RESPONSE WITH NO REQUEST OUTSTANDING")
    firmware.respond([pka_frame(PKA_OP_SIGN, rng.randbytes(96))], at_once=True)
    firmware.pka_wait()
    firmware.read(IRQ_STATUS, mask=IRQ_PKA_DISCARD)
    firmware.clear_irq(IRQ_PKA_DISCARD)
    firmware.read_bank(TX0, 200, 120)

    # rx0 holds another frame, so the signature comes from rx1
    firmware.section("SIGNATURE VERIFY")
    filler = firmware.receive(bytes([SPDM_TYPE, 0x12, 0x7F, 0x00, 0x00]) + rng.randbytes(96))
    frame = bytes([SPDM_TYPE, 0x12, 0x03, 0x00, 0x00]) + rng.randbytes(96)
    bank = firmware.receive(frame)
    check(bank == RX1, "the signature frame should land in rx1")
    firmware.run(PKA_VERIFY, bank=bank, arg0=span(5), response=[pka_frame(PKA_OP_VERIFY, bytes(8))], expect=SIG_FAIL)
    firmware.run(PKA_VERIFY, bank=bank, arg0=span(5), response=[pka_frame(PKA_OP_VERIFY, bytes([1]) + bytes(7))])
    firmware.release(bank)
    firmware.release(filler)

    firmware.section("CORE RESET WITH AN ECDHE REQUEST OUTSTANDING")
    second = Requester(rng.randbytes(48), 0x0E11, 0x0E12)
    request = key_exchange(rng, rng.randbytes(96), second.request_id)
    bank = firmware.receive(bytes([SPDM_TYPE]) + request)
    firmware.issue(PKA_ECDHE, session=1, bank=bank, arg0=span(EXCHANGE_OFFSET), arg1=span(EXCHANGE_OFFSET),
             arg2=TX1 << 12)
    firmware.pka_wait()
    firmware.read(STATUS, mask=0x20, expect=0x20, note="request outstanding")
    firmware.reset(core=True)
    firmware.issue(HASH_INIT, index=0, expect=NOT_READY)
    firmware.issue(DERIVE_HS, session=1, expect=NOT_READY)
    firmware.wait_ready()
    firmware.read(STATUS)
    firmware.read(IRQ_STATUS)
    firmware.read(RX_STATUS)
    firmware.read(SLOTS)
    firmware.section("STALE RESPONSE ECHOING THE REQUEST FROM BEFORE THE RESET")
    stale = pka_frame(PKA_OP_ECDHE, rng.randbytes(96) + rng.randbytes(48))
    check(firmware.respond([stale], at_once=True) == [False], "the stale response should be discarded")
    firmware.pka_wait()
    firmware.read(IRQ_STATUS, mask=IRQ_PKA_DISCARD)
    firmware.clear_irq(IRQ_PKA_DISCARD)
    firmware.read(STATUS)

    firmware.section("NEW REQUEST AFTER THE RESET")
    establish(firmware, 1, second, rng.randbytes(96), rng.randbytes(96), tx_bank=TX1)
    bank = take_record(firmware, second, 1, secured_payload(rng, bytes([0x12, 0xE0, 0x00, 0x00]), 6))
    firmware.release(bank)
    respond_record(firmware, second, 1, TX0, bytes([0x12, 0x60, 0x00, 0x00]) + rng.randbytes(20))
    firmware.read(IRQ_STATUS, mask=IRQ_PKA_DISCARD)
    firmware.end()
    return firmware


def workload_case():
    firmware = Firmware("workload", seed=1205)
    rng = firmware.random
    engine = firmware.engine
    requester = Requester(rng.randbytes(48), 0x5101, 0x5102)

    firmware.wait_ready()
    establish(firmware, 0, requester, rng.randbytes(96), rng.randbytes(96))

    firmware.section("SHA-384 THROUGHPUT")
    bank = firmware.receive(rng.randbytes(BANK_BYTES))
    for first, length in ((0, 128), (2, BANK_BYTES)):
        firmware.run(HASH_INIT, index=2)
        firmware.set_args(span(0, length), 0, 0)
        firmware.mark(first)
        firmware.run(HASH_UPDATE, index=2, bank=bank, arg0=span(0, length))
        firmware.mark(first + 1)
    firmware.figure(FIGURE_SHA, (2, 3), (0, 1), 31)

    firmware.section("AES-GCM THROUGHPUT")
    long_text = 4000
    payload = secured_payload(rng, bytes([0x12, 0x60, 0x00, 0x00]) + rng.randbytes(long_text - 7), 0)
    firmware.write_bank(TX0, 0, record_header(requester.session_id, long_text) + payload)
    for first, length in ((4, 16), (6, long_text)):
        text = engine.banks[TX0].read(6, length)
        firmware.set_args(span(6, length), 0, 0)
        firmware.mark(first)
        firmware.run(ENCRYPT, session=0, direction=RESPONSE, bank=TX0, arg0=span(6, length))
        firmware.mark(first + 1)
    firmware.figure(FIGURE_GCM, (6, 7), (4, 5), long_text // 16 - 1)

    # the short record is overwritten before it is sent
    requester.groups[RESPONSE].sequence += 1
    record = engine.banks[TX0].read(0, long_text + 22)
    check(requester.open(record) == text, "long record differs at the requester")
    firmware.send(TX0, len(record))

    firmware.section("MIXED TRAFFIC")
    firmware.write_bank(TX1, 0, record_header(requester.session_id, 2000) + rng.randbytes(2000))
    sending = TX0
    for round_number in range(3):
        encrypting = TX1 if sending == TX0 else TX0
        length = 2000 if encrypting == TX1 else long_text
        firmware.issue(HASH_UPDATE, index=2, bank=bank, arg0=span(0, BANK_BYTES))
        firmware.issue(ENCRYPT, session=0, direction=RESPONSE, bank=encrypting, arg0=span(6, length))
        firmware.send(sending, (2022 if sending == TX1 else long_text + 22), wait=False)
        request = requester.seal(secured_payload(rng, bytes([0x12, 0xE0, round_number, 0x00]) + rng.randbytes(300), 4))
        other = firmware.receive(request, wait=False)
        firmware.rx_wait()
        firmware.tx_wait()
        firmware.wait(SHA)
        firmware.wait(AES)
        firmware.run(DECRYPT, session=0, direction=REQUEST, bank=other, arg0=span(6, len(request) - 22))
        firmware.read_bank(other, 6, 16)
        firmware.release(other)
        sending = encrypting
    firmware.send(sending, (2022 if sending == TX1 else long_text + 22))

    # The running length goes to 2^k - 1 and then to 2^k, so the length sum
    # carries through each bit up to 16, and then takes updates of any size.
    firmware.section("MESSAGE LENGTH CARRIES")
    firmware.run(HASH_INIT, index=3)
    total = 0
    for k in range(1, 17):
        for target in ((1 << k) - 1, 1 << k):
            while total < target:
                length = min(target - total, BANK_BYTES)
                firmware.run(HASH_UPDATE, index=3, bank=bank, arg0=span(0, length))
                total += length
    for _ in range(12):
        length = rng.randrange(1, BANK_BYTES + 1)
        offset = rng.randrange(BANK_BYTES - length + 1)
        firmware.run(HASH_UPDATE, index=3, bank=bank, arg0=span(offset, length))
        total += length

    # A final block of padding fits after 111 bytes of a block but not after 112
    firmware.section("FINAL BLOCK AT THE PADDING LIMIT")
    for residue in (111, 112):
        length = (residue - total) % 128 or 128
        firmware.run(HASH_UPDATE, index=3, bank=bank, arg0=span(BANK_BYTES - length, length))
        total += length
        firmware.run(HASH_FINAL, session=1, index=3, arg1=span(BANK_BYTES - 48, 48), arg2=TX0 << 12)
        firmware.read_bank(TX0, BANK_BYTES - 48, 48)

    firmware.section("ROUND SUM CARRIES")
    message = carry_message(rng)
    other = firmware.receive(message)
    firmware.run(HASH_INIT, index=3)
    firmware.run(HASH_UPDATE, index=3, bank=other, arg0=span(0, len(message)))
    firmware.run(HASH_FINAL, session=1, index=3, arg1=span(0, 48), arg2=TX1 << 12)
    firmware.read_bank(TX1, 0, 48)
    firmware.release(other)
    firmware.end()
    return firmware


CASES = {
    "session": session_case,
    "key_update": key_update_case,
    "key_prog": key_prog_case,
    "errors": errors_case,
    "workload": workload_case,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in options.names or CASES:
        firmware = CASES[name]()
        firmware.save(options.out)
        print(f"{name}: {len(firmware.steps)} steps")


if __name__ == "__main__":
    main()
