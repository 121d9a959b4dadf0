import hashlib
import random
import struct
import sys


def pad(message):
    length_bits = 8 * len(message)
    padded = message + b"\x80"
    padded += b"\x00" * ((112 - len(padded)) % 128)
    padded += length_bits.to_bytes(16, "big")
    return padded


def main():
    out_path = sys.argv[1]
    rng = random.Random(384)
    messages = [b"", b"abc", b"abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq" * 2]
    for length in (111, 112, 127, 128, 129, 255, 256, 1000):
        messages.append(bytes(rng.randrange(256) for _ in range(length)))

    words = [len(messages)]
    for message in messages:
        blocks = pad(message)
        words.append(len(blocks) // 128)
        words.extend(struct.unpack(f">{len(blocks) // 8}Q", blocks))
        words.extend(struct.unpack(">6Q", hashlib.sha384(message).digest()))

    with open(out_path, "w") as out:
        for word in words:
            out.write(f"{word:016x}\n")


if __name__ == "__main__":
    main()
