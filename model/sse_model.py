import hashlib
import hmac

from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

# REGISTERS
ID = 0x000
VERSION = 0x001
STATUS = 0x002
IRQ_STATUS = 0x003
IRQ_ENABLE = 0x004
CMD = 0x008
ARG0 = 0x009
ARG1 = 0x00A
ARG2 = 0x00B
ISSUE = 0x00C
SHA_RESULT = 0x010
AES_RESULT = 0x011
PKA_RESULT = 0x012
PUSH_RESULT = 0x013
SLOTS = 0x014
RX_STATUS = 0x020
RX0_LEN = 0x021
RX1_LEN = 0x022
RX_RELEASE = 0x023
TX_STATUS = 0x024
TX_SEND = 0x025
WINDOW = 0x026
RX_WIN = 0x400
TX_WIN = 0x800

ID_VALUE = 0x53534501
VERSION_RESET = 0x12

REGISTER_NAMES = {
    ID: "ID", VERSION: "VERSION", STATUS: "STATUS", IRQ_STATUS: "IRQ_STATUS",
    IRQ_ENABLE: "IRQ_ENABLE", CMD: "CMD", ARG0: "ARG0", ARG1: "ARG1", ARG2: "ARG2",
    ISSUE: "ISSUE", SHA_RESULT: "SHA_RESULT", AES_RESULT: "AES_RESULT",
    PKA_RESULT: "PKA_RESULT", PUSH_RESULT: "PUSH_RESULT", SLOTS: "SLOTS",
    RX_STATUS: "RX_STATUS", RX0_LEN: "RX0_LEN", RX1_LEN: "RX1_LEN",
    RX_RELEASE: "RX_RELEASE", TX_STATUS: "TX_STATUS", TX_SEND: "TX_SEND", WINDOW: "WINDOW",
}

# OPCODES
HASH_INIT = 0x01
HASH_UPDATE = 0x02
HASH_FINAL = 0x03
DERIVE_HS = 0x10
DERIVE_DATA = 0x11
KEY_UPDATE = 0x12
SIGN_DIGEST = 0x13
VERIFY_WRITE = 0x14
VERIFY_CHECK = 0x15
ENCRYPT = 0x20
DECRYPT = 0x21
PKA_ECDHE = 0x30
PKA_SIGN = 0x31
PKA_VERIFY = 0x32
KEY_PUSH = 0x40

OPCODE_NAMES = {
    HASH_INIT: "HASH_INIT", HASH_UPDATE: "HASH_UPDATE", HASH_FINAL: "HASH_FINAL",
    DERIVE_HS: "DERIVE_HS", DERIVE_DATA: "DERIVE_DATA", KEY_UPDATE: "KEY_UPDATE",
    SIGN_DIGEST: "SIGN_DIGEST", VERIFY_WRITE: "VERIFY_WRITE", VERIFY_CHECK: "VERIFY_CHECK",
    ENCRYPT: "ENCRYPT", DECRYPT: "DECRYPT", PKA_ECDHE: "PKA_ECDHE", PKA_SIGN: "PKA_SIGN",
    PKA_VERIFY: "PKA_VERIFY", KEY_PUSH: "KEY_PUSH",
}

# LANES
SHA = 0
AES = 1
PKA = 2
PUSH = 3

LANE_NAMES = ("SHA", "AES", "PKA", "PUSH")
RESULT_REGISTERS = (SHA_RESULT, AES_RESULT, PKA_RESULT, PUSH_RESULT)


def lane_of(opcode):
    if opcode in (HASH_INIT, HASH_UPDATE, HASH_FINAL, DERIVE_HS, DERIVE_DATA, KEY_UPDATE,
                  SIGN_DIGEST, VERIFY_WRITE, VERIFY_CHECK):
        return SHA
    if opcode in (ENCRYPT, DECRYPT):
        return AES
    if opcode in (PKA_ECDHE, PKA_SIGN, PKA_VERIFY):
        return PKA
    if opcode == KEY_PUSH:
        return PUSH
    return None


# STATUS CODES
OK = 0
BUSY = 1
BAD_ARG = 2
NOT_READY = 3
TAG_FAIL = 4
MISMATCH = 5
SIG_FAIL = 6
NO_KEY = 7

STATUS_NAMES = ("OK", "BUSY", "BAD_ARG", "NOT_READY", "TAG_FAIL", "MISMATCH", "SIG_FAIL", "NO_KEY")

# INTERRUPTS
IRQ_RX0 = 1 << 0
IRQ_RX1 = 1 << 1
IRQ_RX_ERR = 1 << 2
IRQ_TX0 = 1 << 3
IRQ_TX1 = 1 << 4
IRQ_SHA_DONE = 1 << 5
IRQ_AES_DONE = 1 << 6
IRQ_PKA_DONE = 1 << 7
IRQ_PUSH_DONE = 1 << 8
IRQ_PKA_DISCARD = 1 << 9
IRQ_ALL = (1 << 10) - 1

LANE_IRQ = (IRQ_SHA_DONE, IRQ_AES_DONE, IRQ_PKA_DONE, IRQ_PUSH_DONE)

# BANKS
RX0 = 0
RX1 = 1
TX0 = 2
TX1 = 3

BANK_NAMES = ("rx0", "rx1", "tx0", "tx1")
BANK_BYTES = 4096
REQUEST = 0
RESPONSE = 1

# ACCELERATOR LINK
PKA_OP_ECDHE = 1
PKA_OP_SIGN = 2
PKA_OP_VERIFY = 3

PKA_OPERATION = {PKA_ECDHE: PKA_OP_ECDHE, PKA_SIGN: PKA_OP_SIGN, PKA_VERIFY: PKA_OP_VERIFY}
PKA_RESPONSE_BEATS = {PKA_OP_ECDHE: 19, PKA_OP_SIGN: 13, PKA_OP_VERIFY: 2}

# KEY SCHEDULE
HASH_LENGTH = 48
SIGNING_PREFIX = b"dmtf-spdm-v1.2.*" * 4
CONTEXT_STRINGS = (
    b"responder-key_exchange_rsp signing",
    b"requester-finish signing",
    b"responder-challenge_auth signing",
)


def sha384(data):
    return hashlib.sha384(data).digest()


def hmac384(key, data):
    return hmac.new(key, data, hashlib.sha384).digest()


def version_string(version):
    return f"spdm{version >> 4}.{version & 0xF} ".encode()


def bin_str(length, version, label, context=b""):
    return length.to_bytes(2, "little") + version_string(version) + label + context


def expand(secret, label, context, length, version):
    return hmac384(secret, bin_str(length, version, label, context) + b"\x01")[:length]


def signing_digest(th, context_index):
    text = CONTEXT_STRINGS[context_index]
    prefix = SIGNING_PREFIX + bytes(100 - len(SIGNING_PREFIX) - len(text)) + text
    return sha384(prefix + th)


class KeyGroup:
    def __init__(self, key, iv, sequence=0):
        self.key = key
        self.iv = iv
        self.sequence = sequence

    def copy(self):
        return KeyGroup(self.key, self.iv, self.sequence)

    def nonce(self):
        mask = self.sequence.to_bytes(8, "little") + bytes(4)
        return bytes(a ^ b for a, b in zip(self.iv, mask))

    def exhausted(self):
        return self.sequence >= (1 << 64) - 1


def traffic_keys(secret, version):
    return KeyGroup(expand(secret, b"key", b"", 32, version), expand(secret, b"iv", b"", 12, version))


def handshake_schedule(ecdhe_secret, th1, version):
    handshake = hmac384(bytes(HASH_LENGTH), ecdhe_secret)
    keys = {"handshake": handshake}
    for direction, label in ((REQUEST, b"req hs data"), (RESPONSE, b"rsp hs data")):
        secret = expand(handshake, label, th1, HASH_LENGTH, version)
        keys[("hs", direction)] = secret
        keys[("finished", direction)] = expand(secret, b"finished", b"", HASH_LENGTH, version)
    return keys


def data_schedule(handshake, th2, version):
    salt = expand(handshake, b"derived", b"", HASH_LENGTH, version)
    master = hmac384(salt, bytes(HASH_LENGTH))
    keys = {"salt": salt, "master": master}
    keys[("data", REQUEST)] = expand(master, b"req app data", th2, HASH_LENGTH, version)
    keys[("data", RESPONSE)] = expand(master, b"rsp app data", th2, HASH_LENGTH, version)
    keys["export"] = expand(master, b"exp master", th2, HASH_LENGTH, version)
    return keys


def update_secret(secret, version):
    return expand(secret, b"traffic upd", b"", HASH_LENGTH, version)


def gcm_seal(group, aad, text):
    sealed = AESGCM(group.key).encrypt(group.nonce(), text, aad)
    return sealed[:-16], sealed[-16:]


def gcm_open(group, aad, cipher, tag):
    try:
        return AESGCM(group.key).decrypt(group.nonce(), cipher + tag, aad)
    except InvalidTag:
        return None


class ModelError(Exception):
    pass


# ENGINE STATE
class Bank:
    def __init__(self):
        self.data = bytearray(BANK_BYTES)
        self.known = bytearray(BANK_BYTES)

    def write(self, offset, data):
        self.data[offset:offset + len(data)] = data
        self.known[offset:offset + len(data)] = b"\x01" * len(data)

    def forget(self, offset, length):
        self.known[offset:offset + length] = bytes(length)

    def read(self, offset, length):
        if not all(self.known[offset:offset + length]):
            raise ModelError(f"bytes {offset} to {offset + length - 1} of a bank were never written")
        return bytes(self.data[offset:offset + length])

    def word(self, offset):
        value = int.from_bytes(self.data[offset:offset + 4], "little")
        mask = 0
        for i in range(4):
            if self.known[offset + i]:
                mask |= 0xFF << (8 * i)
        return value & mask, mask


class Lane:
    def __init__(self):
        self.busy = False
        self.done = False
        self.status = OK
        self.used_previous = False
        self.used_previous_known = True
        self.ended = False
        self.result = OK
        self.command = None
        self.banks = ()
        self.directions = ()
        self.slot = None

    def value(self):
        return (int(self.busy) | int(self.done) << 1 | self.status << 4
                | int(self.used_previous) << 8)


class Session:
    def __init__(self):
        self.ecdhe = bytes(HASH_LENGTH)
        self.th = bytes(HASH_LENGTH)
        self.secrets = {}
        self.current = [None, None]
        self.previous = [None, None]

    def secret(self, name):
        return self.secrets.get(name, bytes(HASH_LENGTH))


class Command:
    def __init__(self, value, args):
        self.value = value
        self.opcode = value & 0xFF
        self.session = (value >> 8) & 1
        self.direction = (value >> 9) & 1
        self.bank = (value >> 10) & 3
        self.index = (value >> 12) & 0xF
        self.offset0 = args[0] & 0xFFF
        self.length0 = (args[0] >> 16) & 0x1FFF
        self.offset1 = args[1] & 0xFFF
        self.length1 = (args[1] >> 16) & 0x1FFF
        self.stream = args[2] & 0xFF
        self.tag = (args[2] >> 8) & 0xF
        self.bank2 = (args[2] >> 12) & 3
        self.lane = lane_of(self.opcode)

    def slot_capture(self):
        return self.opcode == DECRYPT and self.length1 == 40

    def record_length(self):
        return self.offset0 + self.length0 + 16

    def named_banks(self):
        if self.opcode in (HASH_UPDATE, VERIFY_WRITE, VERIFY_CHECK, ENCRYPT, DECRYPT, PKA_VERIFY):
            return (self.bank,)
        if self.opcode == HASH_FINAL and self.length1 == HASH_LENGTH:
            return (self.bank2,)
        if self.opcode == PKA_ECDHE:
            return (self.bank, self.bank2)
        if self.opcode == PKA_SIGN:
            return (self.bank2,)
        return ()

    def directions(self):
        if self.opcode in (DERIVE_HS, DERIVE_DATA):
            return ((self.session, REQUEST), (self.session, RESPONSE))
        if self.opcode in (KEY_UPDATE, ENCRYPT, DECRYPT):
            return ((self.session, self.direction),)
        return ()

    def describe(self):
        name = OPCODE_NAMES.get(self.opcode, f"opcode 0x{self.opcode:02x}")
        return f"{name} session {self.session} direction {self.direction} bank {BANK_NAMES[self.bank]} index {self.index}"


def beats_of(data):
    beats = []
    count = (len(data) + 7) // 8
    for i in range(count):
        chunk = data[8 * i:8 * i + 8]
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, i == count - 1))
    return beats


def bytes_of(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


class Engine:
    def __init__(self):
        self.request_number = 0
        self.last_request_number = None
        self.banks = [Bank() for _ in range(4)]
        self.key_frames = []
        self.tx_frames = []
        self.pka_requests = []
        self.rx_pending = []
        self.rx_landed = []
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.version = VERSION_RESET
        self.irq_status = 0
        self.irq_enable = 0
        self.args = [0, 0, 0]
        self.issue_status = OK
        self.window = 0
        self.ready = False
        self.lanes = [Lane() for _ in range(4)]
        self.rx_full = [False, False]
        self.rx_length = [0, 0]
        self.rx_settling = set()
        self.tx_queue = []
        self.contexts = [None] * 4
        self.sessions = [Session(), Session()]
        self.signing = bytes(HASH_LENGTH)
        self.slots = [None] * 4
        self.pka = None
        self.deliver()

    def reset_key(self):
        self.key_frames = []

    def sweep_done(self):
        self.ready = True

    # REGISTER WRITES
    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == VERSION:
            self.version = value & 0xFF
        elif address == IRQ_STATUS:
            self.irq_status &= ~value & IRQ_ALL
        elif address == IRQ_ENABLE:
            self.irq_enable = value & IRQ_ALL
        elif address == CMD:
            return self.command(value)
        elif address in (ARG0, ARG1):
            self.args[address - ARG0] = value & 0x1FFF0FFF
        elif address == ARG2:
            self.args[2] = value & 0x3FFF
        elif address == RX_RELEASE:
            for bank in (RX0, RX1):
                if value >> bank & 1 and not self.held(bank):
                    self.rx_full[bank] = False
            self.deliver()
        elif address == TX_SEND:
            self.send(TX0 + ((value >> 16) & 1), value & 0x1FFF)
        elif address == WINDOW:
            self.window = value & 3
        elif TX_WIN <= address < TX_WIN + 0x400:
            bank = TX0 + (self.window >> 1 & 1)
            offset = 4 * (address - TX_WIN)
            if self.tx_queued(bank):
                self.banks[bank].forget(offset, 4)
            elif not self.held(bank):
                self.banks[bank].write(offset, value.to_bytes(4, "little"))
        return None

    # REGISTER READS
    def read(self, address):
        """Return (value, mask), where mask covers the bits that the model can predict."""
        running = [lane.busy for lane in self.lanes]
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == VERSION:
            return self.version, 0xFFFFFFFF
        if address == STATUS:
            value = int(self.ready)
            mask = 0xFFFFFFFF if self.ready else ~1 & 0xFFFFFFFF
            for lane in range(4):
                if running[lane]:
                    mask &= ~(1 << (lane + 1))
            if running[PKA]:
                mask &= ~(1 << 5)
            return value, mask
        if address == IRQ_STATUS:
            uncertain = 0
            for lane in range(4):
                if running[lane]:
                    uncertain |= LANE_IRQ[lane]
            if self.tx_queue:
                uncertain |= IRQ_TX0 | IRQ_TX1
            if self.rx_pending or self.rx_settling:
                uncertain |= IRQ_RX0 | IRQ_RX1 | IRQ_RX_ERR
            if running[PKA]:
                uncertain |= IRQ_PKA_DISCARD
            return self.irq_status, ~(uncertain & ~self.irq_status) & 0xFFFFFFFF
        if address == IRQ_ENABLE:
            return self.irq_enable, 0xFFFFFFFF
        if address in (ARG0, ARG1, ARG2):
            return self.args[address - ARG0], 0xFFFFFFFF
        if address == ISSUE:
            return self.issue_status, 0xFFFFFFFF
        if address in RESULT_REGISTERS:
            lane = self.lanes[RESULT_REGISTERS.index(address)]
            if lane.busy:
                return 1, 0
            mask = 0xFFFFFFFF if lane.used_previous_known else ~0x100 & 0xFFFFFFFF
            return lane.value(), mask
        if address == SLOTS:
            return self.slots_value()
        if address == RX_STATUS:
            value = int(self.rx_full[RX0]) | int(self.rx_full[RX1]) << 1
            mask = 0xFFFFFFFF
            for bank in (RX0, RX1):
                if bank in self.rx_settling or (self.rx_pending and not self.rx_full[bank]):
                    mask &= ~(1 << bank)
                if self.held(bank):
                    mask &= ~(1 << (bank + 2))
            return value, mask
        if address in (RX0_LEN, RX1_LEN):
            bank = address - RX0_LEN
            if bank in self.rx_settling or (self.rx_pending and not self.rx_full[bank]):
                return self.rx_length[bank], 0
            return self.rx_length[bank], 0xFFFFFFFF
        if address == TX_STATUS:
            mask = 0xFFFFFFFF
            for bank in (TX0, TX1):
                if self.tx_queued(bank):
                    mask &= ~(1 << (bank - TX0))
                if self.held(bank):
                    mask &= ~(1 << (bank - TX0 + 2))
            return 0, mask
        if address == WINDOW:
            return self.window, 0xFFFFFFFF
        if RX_WIN <= address < RX_WIN + 0x400:
            bank = RX0 + (self.window & 1)
            if self.held(bank) or bank in self.rx_settling:
                return 0, 0
            if not self.rx_full[bank]:
                return 0, 0 if self.rx_pending else 0xFFFFFFFF
            return self.banks[bank].word(4 * (address - RX_WIN))
        if TX_WIN <= address < TX_WIN + 0x400:
            bank = TX0 + (self.window >> 1 & 1)
            if self.held(bank) or self.tx_queued(bank):
                return 0, 0
            return self.banks[bank].word(4 * (address - TX_WIN))
        if address in (CMD, RX_RELEASE, TX_SEND):
            return 0, 0
        return 0, 0xFFFFFFFF

    def slots_value(self):
        value = 0
        mask = 0xFFFFFFFF
        for slot in range(4):
            if self.slots[slot] is not None:
                value |= 1 << slot
        for session in (0, 1):
            for direction in (REQUEST, RESPONSE):
                if self.sessions[session].previous[direction] is not None:
                    value |= 1 << (4 + 2 * session + direction)
        for lane in self.lanes:
            if lane.busy:
                if lane.slot is not None:
                    mask &= ~(1 << lane.slot)
                for session, direction in lane.directions:
                    mask &= ~(1 << (4 + 2 * session + direction))
        return value, mask

    # OWNERSHIP
    def held(self, bank):
        return any(lane.busy and bank in lane.banks for lane in self.lanes)

    def tx_queued(self, bank):
        return any(queued == bank for queued, _ in self.tx_queue)

    def range_ok(self, bank, offset, length, kind):
        if kind == "rx" and bank not in (RX0, RX1):
            return False
        if kind == "tx" and bank not in (TX0, TX1):
            return False
        if bank in (RX0, RX1):
            return self.rx_full[bank] and offset + length <= self.rx_length[bank]
        return not self.tx_queued(bank) and offset + length <= BANK_BYTES

    # COMMAND ISSUE
    def command(self, value):
        command = Command(value, self.args)
        status = self.check(command)
        self.issue_status = status
        if status == OK:
            self.start(command)
        return status

    def check(self, command):
        if command.lane is None:
            return BAD_ARG

        # busy
        if self.lanes[command.lane].busy:
            return BUSY
        if any(self.held(bank) for bank in command.named_banks()):
            return BUSY
        if self.direction_conflict(command):
            return BUSY
        if self.slot_conflict(command):
            return BUSY

        # arguments
        if not self.arguments_ok(command):
            return BAD_ARG

        # sweep
        if not self.ready:
            return NOT_READY

        # keys
        if command.opcode in (ENCRYPT, DECRYPT):
            group = self.sessions[command.session].current[command.direction]
            if group is None or group.exhausted():
                return NO_KEY
        if command.opcode == KEY_PUSH and self.slots[command.index] is None:
            return NO_KEY
        return OK

    def direction_conflict(self, command):
        mine = set(command.directions())
        if not mine:
            return False
        if command.lane == AES:
            other = self.lanes[SHA]
        elif command.opcode in (KEY_UPDATE, DERIVE_HS, DERIVE_DATA):
            other = self.lanes[AES]
        else:
            return False
        return other.busy and bool(mine & set(other.directions))

    def slot_conflict(self, command):
        if command.slot_capture():
            push = self.lanes[PUSH]
            return push.busy and push.slot == command.index
        if command.opcode == KEY_PUSH:
            aes = self.lanes[AES]
            return aes.busy and aes.slot == command.index
        return False

    def arguments_ok(self, command):
        opcode = command.opcode
        if opcode in (HASH_INIT, HASH_UPDATE, HASH_FINAL) and command.index > 3:
            return False
        if opcode == SIGN_DIGEST and command.index > 2:
            return False
        if (opcode == KEY_PUSH or command.slot_capture()) and command.index > 3:
            return False
        if opcode == HASH_UPDATE:
            return command.length0 > 0 and self.range_ok(command.bank, command.offset0, command.length0, "any")
        if opcode == HASH_FINAL and command.length1 == HASH_LENGTH:
            return self.range_ok(command.bank2, command.offset1, HASH_LENGTH, "tx")
        if opcode == VERIFY_WRITE:
            return self.range_ok(command.bank, command.offset0, HASH_LENGTH, "tx")
        if opcode == VERIFY_CHECK:
            return self.range_ok(command.bank, command.offset0, HASH_LENGTH, "rx")
        if opcode == ENCRYPT:
            return self.range_ok(command.bank, 0, command.record_length(), "tx")
        if opcode == DECRYPT:
            if not self.range_ok(command.bank, 0, command.record_length(), "rx"):
                return False
            if command.slot_capture():
                text_end = command.offset0 + command.length0
                return command.offset1 >= command.offset0 and command.offset1 + 40 <= text_end
            return True
        if opcode == PKA_ECDHE:
            return (self.range_ok(command.bank, command.offset0, 96, "rx")
                    and self.range_ok(command.bank2, command.offset1, 96, "tx"))
        if opcode == PKA_SIGN:
            return self.range_ok(command.bank2, command.offset1, 96, "tx")
        if opcode == PKA_VERIFY:
            return self.range_ok(command.bank, command.offset0, 96, "rx")
        return True

    def start(self, command):
        lane = self.lanes[command.lane]
        lane.busy = True
        lane.done = False
        lane.ended = False
        lane.command = command
        lane.banks = command.named_banks()
        lane.directions = command.directions()
        lane.slot = command.index if command.slot_capture() or command.opcode == KEY_PUSH else None
        lane.used_previous = False
        lane.used_previous_known = True
        if command.lane == PKA:
            self.pka_request(command)
            return
        lane.result = self.execute(command)
        lane.ended = True

    def finish(self, lane_index):
        """The firmware has seen the lane's done bit."""
        lane = self.lanes[lane_index]
        if not lane.busy:
            raise ModelError(f"{LANE_NAMES[lane_index]} lane is idle")
        if not lane.ended:
            raise ModelError(f"{LANE_NAMES[lane_index]} lane still waits for the accelerator")
        lane.busy = False
        lane.done = True
        lane.status = lane.result
        lane.banks = ()
        lane.directions = ()
        lane.slot = None
        self.irq_status |= LANE_IRQ[lane_index]
        return lane.status

    # SHA LANE
    def execute(self, command):
        opcode = command.opcode
        session = self.sessions[command.session]
        if opcode == HASH_INIT:
            self.contexts[command.index] = hashlib.sha384()
            return OK
        if opcode == HASH_UPDATE:
            context = self.context(command.index)
            context.update(self.banks[command.bank].read(command.offset0, command.length0))
            return OK
        if opcode == HASH_FINAL:
            session.th = self.context(command.index).copy().digest()
            if command.length1 == HASH_LENGTH:
                self.banks[command.bank2].write(command.offset1, session.th)
            return OK
        if opcode == DERIVE_HS:
            session.secrets.update(handshake_schedule(session.ecdhe, session.th, self.version))
            for direction in (REQUEST, RESPONSE):
                session.current[direction] = traffic_keys(session.secret(("hs", direction)), self.version)
                session.previous[direction] = None
            return OK
        if opcode == DERIVE_DATA:
            session.secrets.update(data_schedule(session.secret("handshake"), session.th, self.version))
            for direction in (REQUEST, RESPONSE):
                session.current[direction] = traffic_keys(session.secret(("data", direction)), self.version)
                session.previous[direction] = None
            return OK
        if opcode == KEY_UPDATE:
            direction = command.direction
            secret = update_secret(session.secret(("data", direction)), self.version)
            session.secrets[("data", direction)] = secret
            session.previous[direction] = session.current[direction]
            session.current[direction] = traffic_keys(secret, self.version)
            return OK
        if opcode == SIGN_DIGEST:
            self.signing = signing_digest(session.th, command.index)
            return OK
        if opcode == VERIFY_WRITE:
            verify = hmac384(session.secret(("finished", command.direction)), session.th)
            self.banks[command.bank].write(command.offset0, verify)
            return OK
        if opcode == VERIFY_CHECK:
            verify = hmac384(session.secret(("finished", command.direction)), session.th)
            received = self.banks[command.bank].read(command.offset0, HASH_LENGTH)
            return OK if hmac.compare_digest(verify, received) else MISMATCH
        if opcode == ENCRYPT:
            return self.encrypt(command)
        if opcode == DECRYPT:
            return self.decrypt(command)
        if opcode == KEY_PUSH:
            return self.push(command)
        raise ModelError(f"no action for {command.describe()}")

    def context(self, index):
        if self.contexts[index] is None:
            raise ModelError(f"context {index} was not started after the last core reset")
        return self.contexts[index]

    # AES LANE
    def encrypt(self, command):
        bank = self.banks[command.bank]
        group = self.sessions[command.session].current[command.direction]
        aad = bank.read(0, command.offset0)
        cipher, tag = gcm_seal(group, aad, bank.read(command.offset0, command.length0))
        bank.write(command.offset0, cipher + tag)
        group.sequence += 1
        return OK

    def decrypt(self, command):
        bank = self.banks[command.bank]
        session = self.sessions[command.session]
        direction = command.direction
        aad = bank.read(0, command.offset0)
        cipher = bank.read(command.offset0, command.length0)
        tag = bank.read(command.offset0 + command.length0, 16)
        lane = self.lanes[AES]

        group = session.current[direction]
        text = gcm_open(group, aad, cipher, tag)
        if text is not None:
            session.previous[direction] = None
        else:
            previous = session.previous[direction]
            if previous is not None and not previous.exhausted():
                text = gcm_open(previous, aad, cipher, tag)
                group = previous
                lane.used_previous = True
        if text is None:
            lane.used_previous = False
            lane.used_previous_known = False
            return TAG_FAIL

        group.sequence += 1
        if command.slot_capture():
            start = command.offset1 - command.offset0
            self.slots[command.index] = text[start:start + 40]
            text = text[:start] + bytes(40) + text[start + 40:]
        bank.write(command.offset0, text)
        return OK

    # PUSH LANE
    def push(self, command):
        key = self.slots[command.index]
        frame = []
        for beat in range(10):
            data = int.from_bytes(key[4 * beat:4 * beat + 4], "little")
            frame.append((data, command.stream, command.tag, beat == 9))
        self.key_frames.append(frame)
        return OK

    # ACCELERATOR LINK
    def pka_request(self, command):
        operation = PKA_OPERATION[command.opcode]
        number = self.request_number
        self.request_number = (number + 1) & 0xFFFF
        self.last_request_number = number
        if operation == PKA_OP_ECDHE:
            payload = self.banks[command.bank].read(command.offset0, 96)
        elif operation == PKA_OP_SIGN:
            payload = self.signing
        else:
            payload = self.signing + self.banks[command.bank].read(command.offset0, 96)
        words = [operation | number << 16] + [int.from_bytes(payload[i:i + 8], "little")
                                              for i in range(0, len(payload), 8)]
        beats = [(word, i == len(words) - 1, i == 0) for i, word in enumerate(words)]
        self.pka_requests.append(beats)
        self.pka = {"operation": operation, "number": number, "command": command}

    def pka_respond(self, words):
        """Take response beats (data, last) from the accelerator; return True per accepted frame."""
        outcomes = []
        frame = []
        for data, last in words:
            frame.append(data)
            if last:
                outcomes.append(self.pka_frame(frame))
                frame = []
        if frame:
            raise ModelError("accelerator response without a last beat")
        return outcomes

    def pka_frame(self, frame):
        header = frame[0]
        operation = header & 0xFF
        number = header >> 16 & 0xFFFF
        pending = self.pka
        accepted = (pending is not None and operation == pending["operation"]
                    and number == pending["number"] and header >> 32 == 0
                    and len(frame) == PKA_RESPONSE_BEATS[operation])
        if not accepted:
            self.irq_status |= IRQ_PKA_DISCARD
            return False

        command = pending["command"]
        payload = bytes_of(frame[1:])
        status = OK
        if operation == PKA_OP_ECDHE:
            self.banks[command.bank2].write(command.offset1, payload[:96])
            self.sessions[command.session].ecdhe = payload[96:144]
        elif operation == PKA_OP_SIGN:
            self.banks[command.bank2].write(command.offset1, payload[:96])
        else:
            status = OK if frame[1] & 1 else SIG_FAIL
        lane = self.lanes[PKA]
        lane.result = status
        lane.ended = True
        self.pka = None
        return True

    # MESSAGE STREAMS
    def receive(self, frame):
        self.rx_pending.append(bytes(frame))
        self.deliver()

    def deliver(self):
        while self.rx_pending:
            free = [bank for bank in (RX0, RX1) if not self.rx_full[bank]]
            if not free:
                return
            frame = self.rx_pending.pop(0)
            bank = free[0]
            if len(frame) > BANK_BYTES:
                self.irq_status |= IRQ_RX_ERR
                self.rx_landed.append(None)
                continue
            self.banks[bank].write(0, frame)
            tail = -len(frame) % 8
            self.banks[bank].forget(len(frame), tail)
            self.rx_full[bank] = True
            self.rx_length[bank] = len(frame)
            self.rx_settling.add(bank)
            self.irq_status |= IRQ_RX0 << bank
            self.rx_landed.append(bank)

    def rx_idle(self):
        if self.rx_pending:
            raise ModelError("a receive frame is still waiting for a free bank")
        self.rx_settling = set()

    def send(self, bank, length):
        if self.held(bank) or self.tx_queued(bank) or not 1 <= length <= BANK_BYTES:
            return
        data = self.banks[bank].read(0, length)
        self.tx_queue.append((bank, length))
        self.tx_frames.append(beats_of(data))

    def tx_idle(self):
        for bank, _ in self.tx_queue:
            self.irq_status |= IRQ_TX0 << (bank - TX0)
        self.tx_queue = []
