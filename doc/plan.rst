SPDM secure-session engine: plan
================================

``sse_top`` does the session cryptography of an SPDM 1.2 responder in
hardware. It sits between the chip's DOE mailbox and the root-of-trust
firmware, hashes the transcript, runs the key schedule, encrypts and decrypts
secured messages with AES-256-GCM, and programs the link's IDE keys. Firmware
parses the messages in the buffer windows and sequences the engine's commands
through the register port. Session secrets and traffic keys never reach a
register address. They are read from the key store only by the SHA engine (as
HMAC keys and HKDF input), the AES unit and the key port.

The block is hardened flat on IHP SG13G2 at 117.6 MHz, with six SRAM macros.
It was planned at about 31,000 placed cells, a size that the first synthesis
corrected (see Size). The sign-off level is ``sse``, and ``sse_eco1`` judges
release 1.2, a functional ECO on two port stages (see Release 1.2). Ports,
registers and commands are specified in the interface page.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - SHA-384 round engine
     - ``sse_sha384``
     - one round a cycle, 84 cycles a 128-byte block
   * - SHA lane
     - ``sse_hkdf``
     - transcript contexts, HMAC and HKDF sequencer, signing digest, verify data and compare
   * - AES lane
     - ``sse_aes_gcm``
     - AES-256-GCM encrypt and decrypt in place, key-store slot capture
   * - message interface
     - ``sse_msg_if``
     - receive frames into banks, send transmit banks
   * - buffer hub
     - ``sse_buf_hub``
     - four 512x64 banks, two channels, byte-stream ports for the lanes
   * - stores
     - ``sse_store``
     - key store and context store, their arbiters and the sweep
   * - accelerator link
     - ``sse_pka_link``
     - tagged requests and checked responses
   * - key port
     - ``sse_ide_port``
     - whole-frame FIFO to ``clk_key``
   * - register bridge
     - ``sse_reg_if``
     - four-phase bridge from ``clk_reg``, interrupt synchronizer
   * - register file
     - ``sse_regs``
     - registers, command issue, busy bits and valid flags
   * - wrappers
     - ``sse_sram_512x64``, ``sse_sram_256x64``, ``sse_clock_gate``, ``sse_sync``,
       ``sse_reset_sync``, ``sse_scan_ctrl``
     - kit macros and cells behind our own ports

SHA-384 round engine
~~~~~~~~~~~~~~~~~~~~

The round loop is the block's hardest path and sets the pipeline. The engine
runs one round a cycle: 80 rounds and 4 cycles of load and feed-forward, so a
block takes 84 cycles on an idle engine (179 MB/s at 117.6 MHz). The sums
``h + K + W`` and ``d + h + K + W`` are formed one cycle ahead (``h`` and ``d``
are the previous ``g`` and ``c``). The new ``a`` then needs one carry-save tree
of five operands and the new ``e`` one of three, each followed by one 64-bit
parallel-prefix adder. ``K`` comes from an 80-entry ROM through a register.
The message schedule is a 16 x 64 shift register whose four-operand sum is off
the loop. Rounds 0 to 15 take their words straight from the feeder, and the
round stalls when a word is late.

Estimated round path at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - ns
   * - clock to Q
     - 0.5
   * - fan-out and Sigma
     - 0.8
   * - state input multiplexer
     - 0.4
   * - carry-save tree
     - 1.7
   * - prefix adder
     - 2.3
   * - scan flop setup
     - 0.3
   * - wire
     - 0.5
   * - with 5% derate and 0.25 ns uncertainty
     - 6.8 of 8.5

SHA lane
~~~~~~~~

The SHA lane runs one command at a time on the round engine. A context (four
of them, for transcripts and certificate hashing) is saved in the context
store as its eight state words, a partial block of up to 127 bytes and the
message length. Switching contexts at a block boundary costs 16 cycles (eight
words out and eight in). A hash update feeds the partial block first and then
the bank range, through a byte packer, so any byte offset and length can be
hashed. ``HASH_FINAL`` pads a copy of the state and leaves the context as it
was, because the transcript goes on after TH1 and TH2.

HMAC runs over saved pads: the states after ``K xor ipad`` and ``K xor opad``
are kept in the context store, so each further HMAC under one key costs two
blocks. Every HKDF-Expand in the SPDM 1.2 schedule fits one inner block
(``bin_str`` with a 48-byte context and the counter byte is at most 75 bytes),
so each expand costs two blocks after the pads. The labels are a constant
table, and the version string comes from the ``VERSION`` register.

The signing digest of SPDM 1.2 is SHA-384 over the combined prefix (64 bytes
of ``dmtf-spdm-v1.2.*``, zero padding and the 36-byte context field) and
``TH``, 148 bytes in two blocks, formed in a fresh context. Verify data is an
HMAC of ``TH`` under a finished key. It is written into a transmit bank at a
byte offset, or compared in constant time with 48 bytes of a receive bank, and
only pass or fail is reported.

AES lane
~~~~~~~~

The AES unit encrypts only, since GCM needs no inverse cipher. It is an
iterative 128-bit round with on-the-fly round keys, and ``NSBOX`` S-boxes
shared between the data round and the key schedule, as in "An Efficient
Hardware Implementation of ARIA Block Cipher Algorithm", section III. A block
needs 14 x 16 data and 13 x 4 key lookups, 276 in all, so it takes at least
``ceil(276 / NSBOX) + 1`` cycles. That bound leaves out the wait between
rounds. A step never chains two S-boxes, so the lookups of a round wait for
the step that ends the round before, and a step ends early when its next
lookup must wait. The table gives the cycles of the lookup schedule in
``sse_aes_core`` (its steps plus one), which meet the bound at 4 to 6, 8 and
10 S-boxes. ``NSBOX`` is the sizing parameter (4 to 16) and is set from the
first synthesis. At 8 S-boxes the required 36 cycles are met. GHASH is a
128 x 8 digit-serial multiplier, 16 cycles a block, so it keeps pace at every
size.

.. list-table::
   :header-rows: 1

   * - NSBOX
     - cycles a block
     - MB/s at 117.6 MHz
   * - 4
     - 70
     - 27
   * - 5
     - 57
     - 33
   * - 6
     - 47
     - 40
   * - 7
     - 43
     - 44
   * - 8
     - 36
     - 52
   * - 9
     - 33
     - 57
   * - 10 to 15
     - 29
     - 65
   * - 16
     - 22
     - 86

Decryption checks the tag before it writes anything. The first pass runs
GHASH over the AAD and the ciphertext, and only a matching tag starts the
second pass that decrypts in place. A failed tag therefore leaves the bank, the
sequence number and every slot as they were, and the previous key (kept after a
key update) can be tried on the same ciphertext. A decrypt that names a
key-store slot takes the 40 plaintext bytes of the IDE key from the keystream
into a capture register as their blocks are decrypted. Each such block is
written to the bank with zeros over those bytes, so the key never stands in
the bank, and the slot is written after the pass. The slot's valid
bit is cleared before its first word is written and set after its last, so a
push never reads a mixed key.

Buffer hub
~~~~~~~~~~

The hub serves the four banks through two channels, one for the receive banks
and one for the transmit banks. Each channel's owner is picked a cycle ahead
by round robin, and its word goes to the macro from the channel register in
the next cycle. The message streams take their macro port directly.

The hub relies on bank ownership instead of holding words back. A stream only
uses a bank that no command and no window holds, so a channel word never meets
a stream on its macro, and the hub has no skid register. The register file
refuses a receive bank for the SHA lane's digest and verify data and for the
accelerator link's results, so the receive channel carries reads, window
accesses and the AES lane's writes only. We counted both cases over all twelve bench runs of R12's
RTL and found none.

Command control
~~~~~~~~~~~~~~~

The four lanes (SHA, AES, PKA, push) run side by side, one command each. The
register file checks every command when it is issued, so a lane only starts
legal work. A busy bit for each session and direction covers the key group
from the read at the start of an AES command to the sequence-number write-back
at its end. A key update or derivation on that direction is refused while it is
set, and an AES command is refused while such a derivation runs. Key, IV and
sequence number are written as one locked group that the store arbiter never
splits. The command-pipeline model checks this interlock (see Models below).

A direction whose sequence number has reached its largest value is treated as
having no key, so a nonce is never used twice.

Accelerator link
~~~~~~~~~~~~~~~~

The first beat of each request carries an operation code and a 16-bit request
number, which the accelerator echoes. The counter advances for every request
and has no reset, so a response from before a core reset never matches the
request after it. One request is outstanding. A response is staged in the
stores, checked for its header and beat count, and only then copied to its
transmit bank and, for ECDHE, to the session's secret in the key store. A
rejected response leaves no trace.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_rx0``, ``u_rx1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - receive banks
   * - ``u_tx0``, ``u_tx1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - transmit banks
   * - ``u_key``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - key store
   * - ``u_ctx``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - context store

Every read is registered by a flip-flop at the macro's data outputs. ``A_DLY``
is tied high and the BIST inputs low. ``A_BM`` gives byte writes, which the
aligners use for unaligned ranges.

Key store map
~~~~~~~~~~~~~

Session ``s`` (0 or 1) starts at word ``0x70 x s``. Each secret takes six
words, byte 0 of the string in bits ``[7:0]`` of its first word.

.. list-table::
   :header-rows: 1

   * - offset
     - contents
   * - ``0x00``
     - ECDHE secret
   * - ``0x06``, ``0x0C``, ``0x12``
     - handshake secret, request and response handshake secrets
   * - ``0x18``, ``0x1E``
     - request and response finished keys
   * - ``0x24``, ``0x2A``
     - salt, master secret
   * - ``0x30``, ``0x36``, ``0x3C``
     - request and response data secrets, export master secret
   * - ``0x42``
     - ECDHE staging
   * - ``0x48``, ``0x50``
     - request and response key groups
   * - ``0x58``, ``0x60``
     - request and response previous key groups

A key group is eight words: the 32-byte key, the 12-byte IV, the 64-bit
sequence number and a zero word. Link-key slot ``k`` (0 to 3) starts at
``0xE0 + 8k`` and holds the 32-byte key and the 8-byte IFV. Valid bits are
flip-flops in the register file.

Context store map
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - ``0x20 x c``
     - context ``c`` (0 to 3): state, 16-word partial block, message length
   * - ``0x80 + 8s``
     - transcript digest ``TH`` of session ``s``
   * - ``0x90``
     - signing digest
   * - ``0x98``
     - inner HMAC digest of the current command
   * - ``0xA0`` to ``0xAF``
     - HMAC inner and outer states of the current key
   * - ``0xB0`` to ``0xC7``
     - accelerator response staging

Registers
---------

The synthesized netlist of R12 holds 11,983 flip-flops against the first
estimate of 6,000: 11,832 in ``clk_core``, 88 in ``clk_reg`` and 63 in
``clk_key``. The counts below are taken from instance names in that netlist.
Yosys names a flop after one alias of its output, so a unit's output register
often carries the name of the top-level net it drives (``sha_wr_data`` is the
SHA lane's write register, ``pka_ks_rdata`` the key store's read register). We
count such flops with the unit that drives the net.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - SHA lane with the round engine (``u_hkdf``)
     - 3,612
   * - buffer hub (``u_hub``)
     - 3,315
   * - AES lane (``u_aes``)
     - 2,471
   * - key port (``u_ide``)
     - 761
   * - accelerator link (``u_pka``)
     - 655
   * - message interface (``u_msg_if``)
     - 614
   * - register file (``u_regs``)
     - 213
   * - register bridge (``u_reg_if``)
     - 170
   * - stores (``u_store``)
     - 166
   * - reset synchronizers
     - 6

The estimate counted the datapath state of the two engines and little else.
Most of the difference is buffering: read and write queues for three lanes in
the hub, a transmit queue, two whole frames in the key FIFO, and a register on
each side of every long store and bank path.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - reason
   * - round engine
     - message schedule, 16 x 64 (``schedule``, ``schedule_next``)
     - 1,024
     - the 16 words that the schedule recurrence reads
   * - round engine
     - working state ``a``, ``b``, ``c``, ``e``, ``f``, ``g``
     - 384
     - ``d`` and ``h`` are not stored, because their sums are formed a cycle ahead
   * - round engine
     - ``hkw`` and ``dhkw``
     - 128
     - ``h + K + W`` and ``d + h + K + W`` for the next round, off the round loop
   * - round engine
     - ``k_word``
     - 64
     - round constant from the ROM through a register
   * - round engine
     - chaining value H0 to H7 (``g_state``, with a scrub bit each)
     - 520
     - feed-forward after round 79, and the state saved to a context
   * - round engine
     - round counter, phase, one-hot selects, schedule clears
     - 58
     - control, with copies of the selects to split their loads
   * - SHA lane
     - traffic key (``key_word``, 4 x 64)
     - 256
     - holds the derived key while the IV is derived, because the group is written as one locked group
   * - SHA lane
     - bank read buffer (``bank_entry``, 3 x 64)
     - 192
     - three entries let ``rd_ready`` come from flops
   * - SHA lane
     - byte packer (``pack_data``)
     - 128
     - any byte offset and length into 64-bit engine words
   * - SHA lane
     - store return registers (``cs_return_data``, ``ks_return_data``)
     - 128
     - a cycle of the store read data on its way to the packer and the engine
   * - SHA lane
     - message and padding lengths (``context_length``, ``length_bytes``)
     - 125
     - the context's 64-bit length and the padding length
   * - SHA lane
     - group copy word (``copy_word``)
     - 64
     - one word between the read and the write of a key group copy
   * - SHA lane
     - store and bank write data (``sha_cs_wdata``, ``sha_ks_wdata``, ``sha_wr_data``)
     - 192
     - each port is driven from its own register
   * - SHA lane
     - sequencer, segments, counters, addresses
     - 349
     - control
   * - AES lane
     - key group (``cipher_key`` 256 and ``group_words`` 96)
     - 352
     - one register holding the 256-bit key and the 96-bit IV as read (synthesis removes the unused upper half of word 5)
   * - AES lane
     - sequence number
     - 64
     - the nonce and the write-back
   * - AES lane
     - round key (``g_round_key``, 2 x 128)
     - 256
     - the on-the-fly key schedule of the core
   * - AES lane
     - cipher state (named ``aes_out``)
     - 128
     - the core's round state, also its output
   * - AES lane
     - S-box inputs, 4 x 8
     - 32
     - one register per shared S-box
   * - AES lane
     - hash mask ``E(K, J0)`` (``hash_mask``)
     - 128
     - tag mask, formed once before the text
   * - AES lane
     - GHASH: hash key H, accumulator (named ``ghash_digest``), operand and digit, count
     - 388
     - the digit-serial multiplier
   * - AES lane
     - text block (``text_block``)
     - 128
     - a block assembled from two beats, also the received tag for the compare
   * - AES lane
     - keystream (``keystream``)
     - 128
     - a finished counter block, so the core can start the next one
   * - AES lane
     - slot capture (``capture``)
     - 320
     - the 40 bytes of an IDE key, held from the decrypt pass until the slot write
   * - AES lane
     - read beat, write data (``beat``, ``aes_wr_data``, ``write_high``)
     - 192
     - one beat in, and the two halves of a block out
   * - AES lane
     - key store write data (``aes_ks_wdata``)
     - 64
     - the grant reaches the write data only through a clock gate
   * - AES lane
     - phases, lengths, counters, selects
     - 291
     - control, with kept copies of the phase selects
   * - buffer hub
     - macro read registers (``macro_rdata``, 4 x 64)
     - 256
     - every read is registered at the macro
   * - buffer hub
     - lane return registers (``read_data``, 3 x 64)
     - 192
     - the return from a macro read register to each lane, over up to 1.5 mm
   * - buffer hub
     - read queues: SHA 5, AES 2, PKA 1 entries of 64 bits
     - 512
     - cover the round trip from request to return, so each lane reads a word a cycle
   * - buffer hub
     - read output registers (``sha_rd_data``, ``aes_rd_data``, ``pka_rd_data``)
     - 192
     - lane outputs from flops
   * - buffer hub
     - read and write alignment carries (``previous_word``, ``carry``, 6 x 56)
     - 336
     - bytes of the previous word for an unaligned offset
   * - buffer hub
     - write queues with masks: SHA 4, AES 2 words
     - 432
     - words formed and not yet granted
   * - buffer hub
     - write beat registers (``beat_data``, 3 x 64)
     - 192
     - the incoming beat of each lane
   * - buffer hub
     - channel write and skid registers, with masks
     - 288
     - two channels, with a skid entry so the arbiter's grant is taken from flops
   * - buffer hub
     - write request word and mask registers (named ``source_data``)
     - 106
     - the registered request word of the write lanes
   * - buffer hub
     - window port
     - 113
     - firmware access to a bank
   * - buffer hub
     - addresses, lengths, owners, counters
     - 696
     - control of seven requesters and two channels
   * - message interface
     - transmit queue (``queue_data`` 5 x 64, with keep and last)
     - 365
     - covers the bank's read latency, so ``tx_data`` can move every cycle
   * - message interface
     - receive write word and mask (``rxs_wdata``, ``rxs_wmask``)
     - 72
     - the receive bank write
   * - message interface
     - frame lengths, addresses, stages
     - 177
     - control
   * - key port
     - FIFO storage (``storage_word`` 10 x 64, ``storage_stream``, ``storage_slot``)
     - 664
     - two whole frames of five words
   * - key port
     - key data out, pointers, synchronizers
     - 97
     - ``clk_key`` side and the crossings
   * - accelerator link
     - store skid registers, store and bank write data, response and queue
     - 532
     - staged and checked responses, each port from its own register
   * - accelerator link
     - state, request number, counters
     - 123
     - control
   * - register file
     - command fields, read data, valid and busy bits, interrupts
     - 213
     - the register map
   * - register bridge
     - held address, write data and read data, with the core's copies
     - 153
     - the four-phase bridge
   * - stores
     - key and context read registers (``pka_ks_rdata``, ``sha_cs_rdata``)
     - 128
     - every read is registered at the macro
   * - stores
     - arbiters and sweep
     - 38
     - control

Duplicated state
~~~~~~~~~~~~~~~~

We looked for registers that only hold what can be formed cheaply from other
state in every cycle.

GHASH does not store key powers. It holds H (128 flops), the accumulator
(128, named ``ghash_digest``), the operand with its digit (128) and a 4-bit
count, 388 flops in all. The eight multiples ``H x^b`` are formed from H by
shifts and XOR in ``sse_ghash``. A figure of 1,024 flops for eight stored
powers therefore does not hold.

In the AES lane, ``cipher_key`` and ``group_words`` are one register of 352
bits, not a key and a copy. ``aes_out`` is the core's round state and
``ghash_digest`` the GHASH accumulator, both named after their outputs.

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - finding
   * - ``u_aes`` key group (``cipher_key``, ``group_words``)
     - 352
     - needed, because the core's on-the-fly schedule consumes its round key and every block starts again from the cipher key
   * - ``u_aes.u_core`` round key
     - 256
     - needed, the working key schedule
   * - ``u_aes.hash_mask``
     - 128
     - not a copy: it can only be formed by another cipher block
   * - ``u_aes.keystream``
     - 128
     - not a copy in time: ``aes_out`` moves on to the next counter block while the keystream waits for its text block
   * - ``u_aes.text_block``, ``aes_out``, ``ghash_digest``
     - 384
     - needed, the assembled block, the round state and the accumulator
   * - ``u_aes.capture``
     - 320
     - needed, since the key bytes go to the slot only after the pass and never to the bank
   * - ``u_aes.write_high``
     - 64
     - holds the upper half of a block while the lower half is sent, because the keystream may already be reloaded
   * - ``u_hkdf.key_word``
     - 256
     - needed, the only copy of the traffic key while the IV's HMAC runs
   * - ``u_hkdf.bank_entry``
     - 192
     - not a copy, but a second buffer behind the hub's five-entry SHA read queue
   * - ``u_hkdf.pack_data``
     - 128
     - needed, the packer
   * - ``u_hkdf.cs_return_data``, ``ks_return_data``
     - 128
     - a pure copy of the store read registers, delayed one cycle and gated by the valid
   * - ``u_hkdf.copy_word``, ``context_length``
     - 128
     - needed, one word of a group copy and the context's length
   * - ``u_hkdf.u_sha.g_state``
     - 520
     - needed, the feed-forward state, which the working state overwrites
   * - ``u_msg_if.queue_data``
     - 320
     - needed for one word a cycle against the bank's read latency
   * - ``u_hub`` read queues and output registers
     - 704
     - needed, sized per lane
   * - ``u_hub.read_data``
     - 192
     - a pure copy of the selected macro read register, one cycle later, kept for the wire
   * - ``u_ide.storage_word``
     - 640
     - one frame is needed, and the second lets the core fill while the key side drains

The removable registers, for a decision at the next RTL change. None was
changed in R12's RTL. The slack of the affected paths was not measured one by
one. R12's worst setup paths run from the receive keep inputs into the frame
lengths and touch none of them.

.. list-table::
   :header-rows: 1

   * - change
     - saving in flops
     - cost and risk
   * - drop ``cs_return_data`` and ``ks_return_data`` and take the store read registers straight into the packer and the engine
     - 128
     - the read register of ``u_ctx`` sits on the north edge, so the wire and the packer's input select then share one period. High timing risk, and the sequencer's counts shift by a cycle.
   * - stage the derived traffic key in the key store's spare words (``0x68`` to ``0x6F`` and ``0xD8`` to ``0xDF``) and write the group through ``copy_word``
     - 256
     - about 16 more store cycles per derivation, the locked group write becomes a copy, and the key-update and derivation runs of the bench must be checked. Low timing risk.
   * - one frame in the key FIFO instead of two
     - 320 plus 8 of stream and slot
     - a second push waits for the first frame to drain (five ``clk_key`` beats and the pointer crossing), and the pointer width and the crossing list change. Medium risk.
   * - drop ``keystream`` and let the core hold its result until it is consumed
     - 128
     - the core waits a few cycles per block, which lengthens the 70-cycle GCM block. Low timing risk.
   * - drop ``write_high`` and hold the keystream reload until both halves are sent
     - 64
     - one or two cycles per block. Low risk.
   * - reduce ``bank_entry`` to two entries, or the hub's SHA read queue by one
     - 64
     - ``rd_ready`` of the SHA lane then comes from logic, or the lane reads slower than a word a cycle. Medium timing risk.
   * - drop ``u_hub.read_data``
     - 192
     - the return wire of up to 1.5 mm (about 6.6 ns) then meets the aligner's shift in the same period. High timing risk, not advised.

The first five items give about 1,100 flops, under 10% of the total, so the
register count will stay near 11,000 whatever is decided.

Changes since R12
~~~~~~~~~~~~~~~~~

The RTL changed after R12 in four ways that move the count, and the netlist of
R15 holds 12,256 flops:

.. list-table::
   :header-rows: 1

   * - change
     - flops
   * - every stream, accelerator and key port registered at its pin, and the
       transmit queue at seven entries
     - +437
   * - the hub's skid register and the receive-channel write sources removed,
       which no command reached
     - -182
   * - the window's repeated data and mask halves and the AES core's equal
       pick registers removed
     - -99
   * - equal flops no longer merged by synthesis, so that the RTL comparison
       pairs every register (intended copies such as ``running_copy`` and
       ``data_owner``)
     - +127

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 8.5 ns
     - every unit but the two below
   * - ``clk_reg``
     - 20 ns
     - register port side of the bridge and the interrupt flop
   * - ``clk_key``
     - 16 ns
     - key port side of the key FIFO

The clocks are asynchronous. The crossings are the bridge's request and
acknowledge levels with held data, the interrupt level, the key FIFO's Gray
pointers and its reset handshake, and each domain's reset state. Every
crossing goes through ``sse_sync``.

Each reset asserts asynchronously and is released by its own domain's
synchronizer. What a reset of one domain alone does is given in the interface
page. The minimum length at the rated clocks is 100 ns, five ``clk_reg``
periods, and it covers two chains. A domain's reset state passes a two-flop
synchronizer in each other domain, which at a 20 ns period takes at most three
``clk_reg`` edges (60 ns). A register access that the core took as
``rst_reg_n`` fell ends within 14 ``clk_core`` cycles (119 ns), and the
register side starts again no earlier than two ``clk_reg`` periods after the
release (140 ns after the assertion). With a slower ``clk_core`` the second
chain sets the register reset's length, which the interface page gives.

The register bridge keeps its held address, write flag and data without reset,
loads them only while its side is idle, and lets only the handshake levels
take the resets. An access cut by a reset is therefore done whole with its
true data, or not at all. The key FIFO carries whole frames: the write pointer
is published after a frame's last word, the key side starts a frame only when
all of it is present and always finishes it, and a reset of one side reaches
the other as a synchronized level, with the pointers realigned once both sides
are idle.

After every core reset the store sweep writes zero to both stores (256 cycles,
2.2 us) before any command is accepted.

Clock trees
~~~~~~~~~~~

From release 2.0 the trees are planned from their sinks by flow/clock_tree.tcl,
which finds every register, clock gate and macro clock pin by query. The kit's
Liberty sets a fanout limit of 8 on every net, clock nets included.

* Leaves drive at most 8 registers. The registers of each gate, and the free
  registers, are cut into ceil(n / 8) compact groups by halving the wider side
  of their box. West of the buffer column's east end (x = 895 um) a leaf and
  its parent hold registers of one channel, gap or strip only, and the strip
  west of a macro is a region of its own, because no vertical clock layer
  crosses a macro.
* Branches drive at most 8 nodes, built level by level in the same way.
  Leaves and second-level branches sit at their members' centroid. Higher
  branches sit at the centre of their members' box, so that the longest
  branch below them is as short as it can be, and one whose members lie in
  more than one region of the column sits east of it.
* Each clock gate (``sg13g2_slgcp_1`` behind ``sse_clock_gate``) moves to its
  registers' centroid and drives one ``sg13g2_buf_8`` there, which drives the
  gated tree. The gate stands where a buffer one level above that buffer
  would be, so gated and free registers pass the same number of stages.
* The spine runs from the pin along the gap between ``u_rx0`` and ``u_tx1``
  to the top node, with a ``sg13g2_buf_16`` at the pin. Every branch longer
  than 1,200 um gets ``sg13g2_buf_16`` repeaters, which run along a channel
  from a driver in it and upright first from a driver east of the column.
* Cells: ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` second and third levels,
  ``sg13g2_buf_16`` from the fourth level up, on the spine and as repeaters.
  A leaf over 400 um of star wire is ``sg13g2_buf_8`` and a lower branch over
  1,000 um is ``sg13g2_buf_16``, about the ninth decile of trial T3's trees.
  A leaf within 200 um of star wire is ``sg13g2_buf_2``, which takes half the
  internal energy of a ``sg13g2_buf_4``. In trial T8 that was 904 of the
  1,534 leaves, and the worst register clock pin read 160 ps at the slow
  corner on the placement estimate.
* Balance. Working up from the second level, every child of a node whose
  registers arrive before those of its latest sibling gets ``sg13g2_buf_4``
  pad buffers in front of it, one for each 0.15 ns of the lag rounded up from
  0.1 ns, on the slow corner's placement estimate.
* Clock nets over 300 um get double width and double spacing on Metal4 and
  Metal5 from the tree stage to the first ECO round. The second ECO round
  takes the rule and the wires off them and routes them again at the default
  width, because its detailed route failed on 51 of them beside its new hold
  buffers (R28).
* The six SRAM clock pins come off the register tree through a
  ``sg13g2_buf_16`` beside an ungated ``sg13g2_buf_8`` or ``sg13g2_buf_16``
  tap and a ``sg13g2_buf_4`` at the pin, and land 0.35 ns ahead of the
  registers' mean at the slow corner (0 to 0.5 ns allowed). The tap is chosen
  to land the macro early, and pads take up the rest. A ``sg13g2_buf_4`` pad
  is never a tap, because the link's load slowed the branch under one by up
  to 0.4 ns in trial T4, and a single buffer beside the tap left a macro's
  clock pin at 0.70 ns of slew (R27).
* No register is clocked from a trunk net, and the stage stops if one is.
* ``clk_reg`` and ``clk_key`` are built the same way.

Release 1.1's trees, which the tree builder grew from a trunk buffer every
100 um, had 21 levels from the ``clk_core`` pin, 3.24 ns of insertion at the
slow corner and 3,163 drivers (R24). The section Release 2.0 derives the new
tree's figures.

Scan and test
-------------

Full scan uses eight chains, each inside one clock domain: six in
``clk_core``, one in ``clk_reg`` with its pins on the west edge by the register
port, and one in ``clk_key``. Scan flops are inserted and stitched by
location after global placement, and no chain ends on a synchronizer's first
stage. The plan's 6,000 core flops would have given chains of about 1,000
flops. The design as built has 11,832 core flops, so run R07 stitched six
core chains of 1,972 flops, 79 us a load at 25 MHz, with 88 flops in the
``clk_reg`` chain and 63 in the ``clk_key`` chain.

Scan is gated by ``scan_mode``. The scan enable of every flop and the test
input of every clock gate are driven by ``scan_en AND scan_mode``, and each
``scan_out`` is held low while ``scan_mode`` is low, so ``scan_en`` alone
shifts nothing out. ``scan_mode`` bypasses the reset synchronizers, holds
``A_MEN`` of ``u_key`` and ``u_ctx`` off and makes their read registers load
zero. The key FIFO's storage, which has no functional reset, is cleared while
``scan_mode`` is high and ``rst_core_n`` is low. The integration notes require
all three resets to be held for their minimum length around every change of
``scan_mode``, so every register that holds a key is cleared before a shift
can start.

Release 1.2 adds a second register to the accelerator request port and to the
key port. The key port's second register takes ``rst_key_n`` in every bit, as
the key port register does, so the same procedure clears it. The request
port's second register, like its port register, holds no key and resets only
its valid and last flops. Each new flop joins a chain of its own clock where
that chain passes nearest, and takes the scan enable from a buffer of its
group. The scan shift simulation shifts ones into
every chain, leaves test mode, repeats the entry procedure and checks that the
FIFO storage and both key-port registers unload zero.

Floorplan
---------

The outline is an L. Its bounding box is 1.4:1, and a north-east notch of one
third of the width and 40% of the height holds the chip's TRNG noise source.
The core is sized for 52% utilization over the L-shaped area. The first
estimate was about 6,000 scan flops (0.38 mm2), 25,000 other cells
(0.28 mm2), 15% for the tree and repair, and 0.79 mm2 of macros, which gives a
core of about 2.9 mm2 and a bounding box near 2,200 x 1,570 um. The outline is
set from the synthesis and locked at RTL freeze.

Size
~~~~

The requirement's 31,000 placed cells was an estimate, made with about 6,000
flops. ``NSBOX`` is at its minimum of 4, and nothing is padded or cut. The
first synthesis (R01) counted 66,513 logic cells, buffers and ties aside, with
11,832 flops in ``clk_core``, and the Registers section accounts for every
flop. That count is the planned size. The locked ``cells`` figure is the
sign-off's ceiling on size, which synthesis may exceed by half, not the
planned size. Placement adds the port buffers, the trees and the repair.

The L was sized from the cell area at the floorplan, with 15% added for the
tree, repair and scan, plus the macros, at 52%. The design as built holds
about twice the planned logic, so the outline is larger than the first
estimate.

The finished design, fillers aside, is held to that 52% with one point of
allowance (checks/floorplan.py). R16 finished at 53.6%. Two groups of its
cells could be fewer: a tie cell for each of 5,250 tie-driven inputs, and
375 ``sg13g2_buf_16`` drivers in the trees. Placement now merges ties within
80 um squares up to 8 inputs each and leaves those on macro pins single, and
the tree's root buffer is ``sg13g2_buf_8``. R19 kept 820 of 4,400
``sg13g2_tiehi`` and finished at 52.8%, 50.9% after placement.

The RTL was frozen at commit 4878c92 (the RTL of 0b7e4a2). Its netlist gave
the outline below. Its area is a locked goal, so the floorplan script states
the die and the notch as numbers and no longer derives them from the netlist:

.. list-table::
   :header-rows: 1

   * - item
     - at RTL freeze
   * - cell area at the floorplan
     - 1.347 mm2
   * - macro area
     - 0.787 mm2
   * - L-shaped core
     - (1.347 x 1.15 + 0.787) / 0.52 = 4.49 mm2
   * - die (bounding box, 1.4:1)
     - 2,725.44 x 1,946.70 um
   * - core
     - 10.08 um in from the west and east edges, 11.34 um from the south and
       north edges
   * - notch (north-east, no cell, wire or pin)
     - x from 1,817.28 um to 2,725.44 um and y from 1,168.02 um to 1,946.70 um
   * - die area of the L
     - 4.598 mm2

* The four buffer macros form a column along the west side, about 90 um in
  from the edge to leave room for pins and port flops. From the south:
  ``u_rx1`` flipped with pins up, the receive channel, ``u_rx0`` with pins
  down, a gap, then ``u_tx1``, the transmit channel and ``u_tx0``. The stream
  pins sit at the mouths of their channels.
* ``u_key`` lies along the south edge at the south-east corner, pins up,
  beside the key port's logic and below the accelerator link.
* ``u_ctx`` lies against the north edge at about x = 640 to 1,425 um, pins
  down, clear of the notch. The 400 um below it, above ``u_tx0``, holds its
  read registers and the register file.
* The round engine and the SHA lane sit in the middle of the wide part, east
  of the buffer column and north of the key store. The AES lane sits between
  the buffer channels and the round engine. The accelerator link and the key
  FIFO sit in the leg below the notch. The register bridge sits in the
  north-west corner, by its pins.
* Pins: streams and register port on the west edge, the key port on the
  south edge, the accelerator link on the east edge below the notch, none on
  the notch.
* Signals route on Metal1 to Metal5. Over a macro only Metal5 is free.

No vertical layer crosses a buffer macro, so a net between a channel and the
area north of the column must go round the column's east end, about 900 um
further than its straight line. In R12 the placer put much of the round
engine there, and 110 nets detoured by 700 um on average: they were the
slew misses at sign-off and most of the ECO's work. Placement therefore
steers by density as well as by the macros:

* The channels and the gap between the pairs are held to 40% during global
  placement, so their horizontal routes fit.
* The area north of ``u_tx0`` and west of the column's east end is held to
  20%, which leaves room for the register bridge and the context store's read
  registers and moves the round engine east of the column, as planned.
* Every SRAM read register, with a gate between pin and register, is placed at
  its ``A_DOUT`` pin before global placement, in two staggered rows outside the
  macro's 10 um halo, because a scan flop is wider than the pin pitch. Every
  port register is placed 22 um in from its pin, 12 um inside the core. Both
  are legalized with the rest after global placement.

Power
-----

Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps form
the grid. Over each macro, Metal5 straps cross its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. The TopMetal1 straps are the block's supply
pins, and there is no ring. TopMetal2 belongs to the chip, so the block has no
shape on it. Static IR drop is judged with sources where a chip TopMetal2 grid
at the kit's stock pitch crosses the TopMetal1 pins, and must stay within 3%
per rail.

Timing
------

Targets are at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup and
0.05 ns hold uncertainty. Hold is also met at the fast corner.

* Stream inputs have 8.5 - 3.4 - 0.25 = 4.85 ns to their first flop, the
  accelerator link 4.45 ns, the register port 9.75 ns and the key port 7.75 ns.
  Every input lands in a flop and every output leaves one.
* The 512x64 macro gives read data 6.42 ns after its clock (the 256x64
  5.15 ns), which leaves about 1.3 ns for the wire, derate and setup of the
  read register. The macros may be clocked up to 0.5 ns ahead of the register
  tree, which also eases their 1.05 ns data and mask hold requirement.
* A message word from the farthest read register, over about 1.5 mm, takes
  about 6.6 ns.
* Crossings are bounded by ``set_max_delay`` of at most 8.5 ns, with
  ``set_false_path -hold`` in ``func``.

Cell lists
~~~~~~~~~~

flow/tech_setup.py writes the don't-use and clock-cell lists from the kit at
build time. Both only remove cells from use, and ``checks/cell_use.py`` reads
every checkpoint for them.

.. list-table::
   :header-rows: 1

   * - don't-use cells
     - reason
   * - ``sg13g2_sighold``
     - bus keeper, and the block has no tri-state net
   * - ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
     - tri-state drivers
   * - ``sg13g2_dlh*``, ``sg13g2_dll*``
     - latches, and the RTL has none
   * - ``sg13g2_lgcp_1``
     - clock gates come only from ``sse_clock_gate``, which instantiates
       ``sg13g2_slgcp_1``
   * - ``sg13g2_sdfbbp_1``
     - scan flop with set and reset, to which no plain flop of the kit swaps

Clock nets use only ``sg13g2_buf_2`` to ``sg13g2_buf_16``,
``sg13g2_inv_2`` to ``sg13g2_inv_16`` and ``sg13g2_slgcp_1``. Delay cells and
the weak ``_1`` sizes are left out of the trees.

Stage margins
~~~~~~~~~~~~~

Each stage repairs setup to the period less its own margin, set once in
flow/margins.tcl. A margin must cover the gap, on the final run, between the
stage's worst slack and the extracted sign-off slack (func mode, slow corner),
and checks/stage_margins.py fails in ``make signoff`` where it does not. A
positive gap means that the stage was optimistic.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ns)
     - where the flow uses it
     - gap in R12 (ns)
     - gap in R14 (ns)
     - gap in R15 (ns)
     - gap in R16 (ns)
     - gap in R19 (ns)
     - gap in R28 (ns)
   * - synthesis
     - 2.4
     - ABC's delay target, 8.5 - 2.4 = 6.1 ns
     - 1.440
     - 1.622
     - 1.033
     - 0.951
     - 0.914
     - 0.534
   * - placement
     - 0.3
     - ``repair_timing -setup_margin`` after global placement
     - 0.235
     - -0.294
     - -0.019
     - -0.101
     - -0.138
     - -0.267
   * - clock tree
     - 0.3
     - ``repair_timing -setup_margin`` after the tree
     - 0.233
     - -0.031
     - -0.195
     - -0.231
     - -0.179
     - -0.103
   * - global route
     - 0.1
     - ``repair_timing -setup_margin`` on the routed estimate
     - -0.301
     - 0.407
     - 0.018
     - -0.367
     - -0.431
     - -0.799

The synthesis margin is what ABC keeps back from the period, because it maps
without uncertainty, derates, flop timing or wires: 0.25 ns of uncertainty,
0.4 ns of late derate, 0.7 ns of scan flop clock-to-output and setup, and
1.0 ns for wires. The synthesis row is timed by OpenSTA on the mapped netlist
with ideal clocks and no wires (flow/synth_timing.tcl), with recovery left
out until placement builds the reset trees. R12's placement and tree repaired
to 0.2 ns and read 0.235 ns better than sign-off, so both margins are 0.3 ns.
R12's global route stage repaired nothing, and its estimate read 0.30 ns
worse than sign-off after the ECO. It now repairs slew, load and setup on the
routed estimate with 0.1 ns kept for the coupling that the estimate leaves
out. The ECO stage repairs to 0.1 ns on the extracted parasitics, in two
rounds, because the nets that a round changes are only estimated until they
are routed and extracted again: in R15 the second round, then at 0.05 ns,
repaired the worst path to +0.017 ns on its estimate and it came out at
-0.035 ns once routed and extracted. The ECO locks every unchanged cell while
it legalizes the new and resized ones, so that only their nets are routed
again; in R16 the first round changed 88 cells with 99,314 locked and routed
169 nets again, and its worst path still came out 0.38 ns slower than its
estimate, which the second round repaired. R12 had no synthesis row, and its
gaps were measured after the fact. In R14 one ECO round left one rerouted net 0.4 ns
short, so the global route's gap exceeded its margin. In R15, with two ECO
rounds and a sign-off slack of -0.035 ns, every margin covers its gap. In
R16, signed off at +0.047 ns, and in R19, signed off at +0.084 ns, every
stage after synthesis read worse than sign-off. The ECO's setup repair
only sizes cells and swaps pins, because in R18 taking out a fanout buffer,
and in R28 adding one, stopped the first round with RSZ-0074 on a global
route that did not reach every pin of its net.

Sign-off extracts the slow corner with the maximum rules and the fast corner
with the minimum rules of the flow's set, about 12% above and below nominal in
capacitance. OpenRCX has only the kit's nominal rules here, so the flow scales
its extraction by 1.12 and 0.88 for the ECO and the SPEF views, and the
placement and routing estimates carry the same factors (flow/layer_rc.tcl),
so that every stage repairs the slow corner against the loads that sign-off
will see. The layer correlation compares like with like at the slow corner.

Timing exceptions
-----------------

The constraints hold 16 exceptions in the two modes. Two are the case
analysis of ``scan_mode``, and 14 are path exceptions of the interfaces: a
delay bound and a hold cut for each reset port and for each pair of clocks
that data crosses. The hold cuts between clocks apply in ``func`` only. The
counts in the table are the endpoints each exception reaches at the slow
corner in R12's sign-off, when the hold cuts between clocks applied in
``shift`` too. The sign-off adds them over exceptions and modes, so an
endpoint under both a bound and a hold cut counts twice. With the cuts in
``func`` alone, R29's sign-off counts 16,691 excepted endpoints of 79,125
timed, against 41,413 of 78,923 in R28.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints func
     - endpoints shift
     - written reason
   * - ``set_case_analysis 0 scan_mode``
     - func
     - not counted
     - none
     - functional mode holds ``scan_mode`` low
   * - ``set_case_analysis 1 scan_mode``
     - shift
     - none
     - not counted
     - the tester holds ``scan_mode`` high for the whole test
   * - ``set_max_delay 8.5`` from ``rst_core_n``
     - both
     - 5
     - 7,891
     - asynchronous assertion, release through a synchronizer, only the delay bounded
   * - ``set_false_path -hold`` from ``rst_core_n``
     - both
     - 5
     - 7,891
     - reset assertion has no hold relation to any clock
   * - ``set_max_delay 8.5`` from ``rst_reg_n``
     - both
     - 3
     - 11
     - as ``rst_core_n``
   * - ``set_false_path -hold`` from ``rst_reg_n``
     - both
     - 3
     - 11
     - as ``rst_core_n``
   * - ``set_max_delay 8.5`` from ``rst_key_n``
     - both
     - 3
     - 61
     - as ``rst_core_n``
   * - ``set_false_path -hold`` from ``rst_key_n``
     - both
     - 3
     - 61
     - as ``rst_core_n``
   * - ``set_max_delay 8.5`` from ``clk_reg`` registers to ``clk_core``
     - both
     - 46
     - 46
     - bridge request level and held fields, which settle within a core period of the level
   * - ``set_false_path -hold`` from ``clk_reg`` to ``clk_core``
     - func
     - 46
     - none
     - asynchronous clocks
   * - ``set_max_delay 8.5`` from ``clk_core`` registers to ``clk_reg``
     - both
     - 34
     - 34
     - bridge acknowledge, held read data and interrupt level
   * - ``set_false_path -hold`` from ``clk_core`` to ``clk_reg``
     - func
     - 34
     - none
     - asynchronous clocks
   * - ``set_max_delay 8.5`` from ``clk_core`` registers to ``clk_key``
     - both
     - 47
     - 47
     - key FIFO write pointer in Gray code and the words it qualifies
   * - ``set_false_path -hold`` from ``clk_core`` to ``clk_key``
     - func
     - 47
     - none
     - asynchronous clocks
   * - ``set_max_delay 8.5`` from ``clk_key`` registers to ``clk_core``
     - both
     - 4
     - 4
     - key FIFO read pointer and the key side's reset request
   * - ``set_false_path -hold`` from ``clk_key`` to ``clk_core``
     - func
     - 4
     - none
     - asynchronous clocks

None of them is a multicycle path, and none cuts a path that starts and ends
in one clock. The rule that such a path needs a proof or a testbench assertion
is therefore not invoked. What each relies on instead:

* Case analysis. Each mode fixes ``scan_mode`` and the other mode times the
  other value, so no flop is left untimed in both. In ``func`` the scan enable
  of every flop is constant low and the reset synchronizers are in the path.
* Reset bounds. In ``func`` the reset ports reach only the synchronizers'
  flops, whose release is timed as ordinary ``clk_core``, ``clk_reg`` and
  ``clk_key`` paths (the synchronizer's second stage shows +0.216 ns in R12).
  In ``shift``, ``scan_mode`` bypasses the synchronizers and the ports reach
  7,963 reset pins directly. Their recovery and removal then rest on the test
  procedure in the integration notes, which holds every reset steady while
  shifting. No testbench assertion checks this, and it should be added to the
  scan simulation.
* Crossing bounds. Every path under them starts in one clock and ends in
  another that is asynchronous to it, and the sign-off's crossing check finds
  each one listed as a synchronizer, a qualified bus or a reset. The bound of
  8.5 ns is at most one period of the fastest receiving clock.
* Hold cuts between clocks. They cover the same endpoints as the bounds and
  apply in ``func`` only. In ``shift`` the three clocks are one tester clock
  with aligned edges, so hold between them is timed, including the port paths
  of ``scan_en`` and ``scan_in`` given against the other two clocks (for
  example ``scan_en`` against ``clk_reg`` into about 11,850 ``clk_core``
  endpoints). Every scan port has a budget against each clock it reaches.

The qualified buses (the bridge's held address, data and read data, 77 bits,
and the key FIFO's 664 storage bits) depend on their data staying constant
until the qualifying level or pointer has passed its synchronizer. The RTL
loads them only while their side is idle or before the pointer that
qualifies them is published. Assertions in ``sse_reg_if`` and ``sse_ide_port``
check it in every bench run, on each side of each crossing:

* The request fields may not change on a ``clk_reg`` edge while the request
  level is high, nor on a core edge while the core is idle and either
  synchronizer stage shows the request, until it copies them.
* The read data may not change on a core edge while the acknowledge level is
  high, nor on a ``clk_reg`` edge while either synchronizer stage shows the
  acknowledge and ``reg_ack`` is still low.
* A FIFO word, stream or slot may not change from the edge that publishes its
  frame until the read pointer has come back through the core's synchronizer,
  except while ``scan_mode`` clears the storage.

Each assertion fails every run that reaches it on a copy of the RTL that loads
its data one cycle late. They are kept out of synthesis (``ifndef
SYNTHESIS``), because elaborating them renames slang's internal nets and
changes release 1.1's netlist. In shift the resets must stay steady, and the
scan shift simulation checks that no flop's reset or set pin changes while
``scan_en`` is high. It fails on a copy of its testbench that pulses
``rst_reg_n`` in mid-shift.

Release 1.2: port stages
------------------------

Release 1.1 registers the accelerator request port and the key port at their
pins, and the port register loads only while it is empty, so that the port's
ready reaches nothing but that register. A beat then leaves at most every
second cycle. Release 1.2 gives each of the two stages a second register of
the same width, as a functional ECO on release 1.1's finished layout.

* The output register stays at the pin and keeps its name. It loads from the
  queue, or from the second register when that is full. The second register
  (``req_skid_*`` in ``sse_pka_link``, ``key_skid_*`` in ``sse_ide_port``)
  loads from the queue when a beat arrives while the output register holds
  one that is not taken.
* The queue pops, and the key FIFO moves a beat, only while the second
  register is empty. The queue side therefore sees flops only, and the port's
  ready lands in the pair's enables, its data select and its state.
* Both registers take their domain's reset. The request pair's data flops
  have none, as the release 1.1 port data register has none, and its valid
  and last flops clear.
* ``pka_req_ready`` keeps 8.5 - 3.8 - 0.25 = 4.45 ns to its flops and
  ``key_ready`` 16 - 8 - 0.25 = 7.75 ns. With the ready net buffered to a
  fanout of 8 the path is the input buffer, two buffer levels and the data
  select, about 2.3 ns. Release 1.1's hold buffer on the input (0.61 ns)
  stays, since the ECO holds every release 1.1 cell. After the first ECO
  round R22's layout took 3.67 ns from the pin and missed by up to 0.066 ns.
  After the second round R24's worst ready path takes 3.37 ns (the hold
  buffer, the input buffer, four gates of the load enable, three fanout
  buffers and the data select) and meets setup with 0.21 ns to spare, in
  an OpenSTA session on the sign-off's slow-corner parasitics.
* The key port then sends a beat in every cycle while ``key_ready`` is held.
  The request port sends a beat in every cycle that one is queued, but its
  sources deliver about one beat in three cycles, so a request still takes
  about 3.7 cycles a beat (interface page).

Functional ECO
~~~~~~~~~~~~~~

Release 1.1's RTL, bench, constraints and scripts stay as they are, and
``make`` still builds its database. The change is the patch
``eco/sse_eco1.patch`` (the two modules, the bench and the unit benches),
which make applies to a copy under ``build/eco1/source``. The ECO then runs
on release 1.1's finished database:

#. The copy is synthesized with release 1.1's script.
#. ``flow/eco_patch.py`` matches the new netlist to the database by function.
   Every net of both gets its values over 4,096 random patterns on the
   registers, macros, clock gates and ports, which keep their names, so a net
   of the new netlist with the values of a database net is taken as that net.
   A second synthesis maps unchanged logic differently, so structure alone
   does not match: in a trial, comparing cell by cell showed 5,374 changed
   register pins, and comparing values showed only the changed ones. Nets whose
   values are nearly constant are never shared. Random patterns can miss a
   change that only a rare state shows (1,024 missed one in R21), so the
   patched database is checked against the new netlist over a second,
   independent set, and the sign-off's ``equiv`` proves it.
#. Every register, macro and clock-gate input whose values differ is a
   changed pin. Its new cone is copied from the new netlist back to nets that
   the database already carries, new registers keep their names, and the old
   cone's gates that then drive nothing are removed with their diodes.
#. New cells are placed where their neighbours are, each in the nearest run of
   fillers half as wide again as itself, which is taken out. No other cell
   moves.
#. A new register joins the leaf net of the nearest register on its clock
   while that leaf drives fewer than 8 pins. Otherwise a new leaf buffer of the
   same cell hangs on that leaf's parent, or on a copy of the parent when the
   parent already drives 8, so the new leaf sits at the depth of the port
   registers' leaves.
#. The new registers take the scan enable in groups of up to 8 neighbours,
   each group from a new ``sg13g2_buf_2`` on the nearest copy of the enable.
   Each new register joins a chain of its clock between the two flops where
   that adds the least wire.
#. ``flow/eco_functional.tcl`` holds every cell and net that the patch did
   not touch and repairs fanout, slew, setup and hold on the changed nets
   only, on placement estimates with the placement stage's margin. It fills
   the gaps again, runs a full global route (which gives the new nets their
   guides and keeps every wire), destroys the wires of every changed net and
   routes them in the incremental global and the detailed router. Unchanged
   nets keep release 1.1's wires. In a session of its own it places a diode
   beside each gate of a net that breaks the antenna rule and routes that
   net again, because ``repair_antennas`` stopped with a segmentation fault
   on this database.
#. A second round times the routed ECO on its extracted parasitics, as
   release 1.1's own ECO rounds do, and repairs setup and hold with only the
   ECO's cells free (the patch's cells, the first round's buffers and
   diodes). A held cell on a net that the repair may buffer is left free.
   After each of up to three passes, any size that the repair gave such a
   cell is taken back and the cell is held for the next pass. The round aims 0.2 ns above the period, since on R22's database
   the request ready paths lost 0.11 ns from its estimate to extraction. New
   and resized cells take the gaps of fillers taken out round them, the nets
   they touch are routed again, and the antenna session follows. Either
   round fails if the router leaves a violation.
#. Finish, GDS and the hand-off views are release 1.1's scripts on the ECO's
   database.

The 66 new ``clk_core`` registers all join chain 5, the chain of the strip
that holds the request port, which then has 66 flops more than the other five
(2,084 against 2,017 or 2,018). Moving flops across the chain boundaries
balanced them in a trial (R23), but the move between chains 4 and 5 left chain 4
ending in a 560 um net from its new last flop across the key store to its
``scan_out`` buffer, and the router left two shorts of it with the Metal5
straps over the macro, where no vertical layer is free. The chains stay
unbalanced, which costs 3% more shift cycles in the longest chain.

The sign-off level ``sse_eco1`` (``signoff/sse_eco1.toml``) includes the same
locked limits and a ``[frozen]`` table whose start is release 1.1's finished
database, keeping ports, pins, outline, placement and clock tree. Its except
list is the cells of release 1.1 that the ECO removes and the registers and
clock buffers that it adds, which is what that comparison counts (fillers and
diodes are left out of it). The patch step writes the list
(``signoff/sse_eco1.frozen.toml``, compared with the built copy). Its own
goals are ``bench_pka_req_cycles_per_beat`` and ``bench_key_cycles_per_beat``,
each at most 1.0, taken per request or frame with ready held high from the
first beat to the last plus one cycle, over its beats, as the worst of the
run.

Release 2.0: clock trees, area and power
----------------------------------------

Release 2.0 is a full implementation of release 1.2's function on the same
outline and limits. The port stages of release 1.2 are part of the RTL, so
the key port sends a beat in every cycle while ``key_ready`` is held, and the
request port keeps its sources' rate of about one beat in three cycles. The
new layout gives back the area and power of release 1.1's clock trees.

Clock tree sizing
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - behind clock gates
     - other sinks
   * - ``clk_core``
     - 12,171
     - 4,256 behind 23 gates: 11 of 64, 6 of 128, one each of 160, 256,
       320, 384 and 448, and the message schedule's 1,216
     - six SRAM clock pins
   * - ``clk_reg``
     - 88
     - none
     -
   * - ``clk_key``
     - 109
     - none
     -

Leaves of 8 registers give ceil(12,171 / 8) = 1,522 leaves at least. Cut by
gate and by region they come to 1,528, with 188 second-level branches, 19 at
the third level, 4 at the fourth and 3 at the fifth. The schedule gate's
1,216 registers need 152 leaves, 19 second-level and 3 third-level branches
under its ``sg13g2_buf_8``, so that buffer is a fourth-level node and the gate
stands at the fifth. The top node is therefore the sixth level, fed by the
spine's buffer at the pin and one repeater. The longest path is root,
repeater, top, five levels and up to two pads, 8 to 10 stages, within the 14
allowed.

The stage delays below come from one path of trial T5, into a state word of
the round engine, at the slow corner on the placement estimate, which routes
clock nets on single-width Metal4 and Metal5 (flow/layer_rc.tcl). Each delay
runs from the driver's input to the next one's.

.. list-table::
   :header-rows: 1

   * - stage
     - delay
     - slew
   * - ``sg13g2_buf_16`` at the pin
     - 0.17 ns
     -
   * - ``sg13g2_buf_16`` repeater, after 1,056 um of spine
     - 0.27 ns, of which 0.07 ns in the wire
     - 172 ps at its input
   * - top node and fifth-level branch, ``sg13g2_buf_16`` into four to six
       branches of 400 to 1,100 um
     - 0.29 to 0.32 ns
     - 157 to 175 ps at their outputs
   * - fourth level, gate top and leaf into 6 to 8 loads
     - 0.23 to 0.25 ns
     - 80 to 210 ps
   * - ``sg13g2_buf_4`` pad, clock gate
     - 0.16 to 0.17 ns
     - 40 to 85 ps

The repeater spacing is the longest run at which a ``sg13g2_buf_16`` still
reaches the next buffer within about 180 ps of slew at the slow corner on the
estimate. The routed trunk has double width, which halves its resistance, so
the far-end slew falls once routed. The 2,100 um spine then needs one
repeater. A ``sg13g2_buf_8`` every 385 um, as first planned, took 0.18 ns a
stage for 385 um (trial T1), twice the delay per length of the
``sg13g2_buf_16`` at 1,056 um.

With about 0.23 to 0.3 ns a stage and 8 to 10 stages the expected mean
insertion is 2.0 to 2.4 ns at the slow corner. On R28's finished database
the sign-off's parasitics give 1.954 ns with a spread of 0.286 ns over
10 levels. Trial T5 measured 2.10 ns with a spread of
0.37 ns on the placement estimate, before the SRAM taps and hold repair.

Clock tree trials
~~~~~~~~~~~~~~~~~

Each trial ran the tree stage alone. T1 ran on release 1.1's placement of
R24, T2 to T5 on release 2.0's placement. The figures are at the slow corner
on the placement estimate, after balancing and before the SRAM taps, and the
power is the ``Clock`` group of ``report_power`` at the typical corner with
the default activity, which only compares trees (release 1.1's tree stage of
R24 reads 33.5 mW there, against 24.7 mW on the workload).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - stages
     - mean insertion
     - spread
     - pads
     - clock power estimate
   * - T1
     - ``sg13g2_buf_8`` everywhere, repeaters every 400 um
     - 16 to 26
     - 3.89 ns
     - 0.70 ns
     - 397
     -
   * - T2
     - ``sg13g2_buf_16`` from the fourth level up, repeaters every 800 um
     - 11 to 14
     - 2.50 ns
     - 0.65 ns
     - 128
     -
   * - T3
     - wide branches and leaves sized up, repeaters every 1,000 um
     - 10 to 13
     - 2.32 ns
     - 0.27 ns
     - 72
     -
   * - T4
     - repeaters every 1,200 um
     - 8 to 11
     - 2.18 ns
     - 0.31 ns
     - 47
     - 28.4 mW
   * - T5
     - only leaves over 400 um and branches over 1,000 um sized up
     - 8 to 10
     - 2.10 ns
     - 0.37 ns
     - 22
     - 23.0 mW
   * - T7
     - leaves within 200 um of star wire ``sg13g2_buf_2``, on R27's placement
     - 8 to 10
     - 2.11 ns
     - 0.37 ns
     - 28
     - 21.3 mW
   * - T8
     - the strips west of the macros as regions of their own, and two-stage
       SRAM links
     - 8 to 10
     - 2.11 ns
     - 0.32 ns
     - 27
     - 21.3 mW

In T1 the balance padded nearly every branch by up to 1.3 ns against the few
that a chain of repeaters had made late, and nine pads stood in front of one
clock gate. T3 and T4 sized 1,213 of the 1,528 leaves up to
``sg13g2_buf_8`` (counted in T4), because their bound of 150 um of star wire
lay below the median leaf of 185 um, and the T4 estimate put the trees at
28.4 mW. T4, run through the whole tree stage, stopped at its own check
because ``u_rx1`` was clocked 0.078 ns after the registers' mean: its tap was
a ``sg13g2_buf_4`` pad, which the link slowed. T6 changed only the SRAM taps
of T5's tree (run record R25). T5's trees estimate at 0.69 of release 1.1's,
which on the workload gives about 17 mW, the whole allowance, and T8's at
0.64, about 15.7 mW. R27 then found the slew of the one-stage SRAM links and
a leaf across ``u_rx1``, which T8 corrects.

Synthesis margin
~~~~~~~~~~~~~~~~

The synthesis margin stays at 2.4 ns. ABC maps the flattened netlist once,
against 8.5 - 2.4 = 6.1 ns, and sees only gate delay, so the margin carries
every term that ABC cannot see:

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - setup uncertainty
     - 0.25
   * - 5% late derate on an 8 ns path
     - 0.40
   * - scan flop clock-to-output and setup over a plain flop's
     - 0.70
   * - wires, placement and repair: the measured gap between the
       synthesis row and sign-off (R19)
     - 0.914
   * - total
     - 2.26, rounded up to 2.4

Each nanosecond taken off the margin costs about 1.05 ns of sign-off slack,
and R19 signed off with 0.084 ns. A smaller margin for the round loop alone
does not exist in a one-pass mapping. The stage-margin check measures the gap
again on the final run.

Power recovery and area
~~~~~~~~~~~~~~~~~~~~~~~

After the trees have set the slack, the tree stage makes cells smaller on the
5% of paths with the most slack, where the slack stays above the stage's
margin (``repair_timing -recover_power``), and repairs hold again after it.
It runs on the placement estimate, where it took 460 paths in 52 s in a
trial on R26's tree stage. On the global route's estimate, as first planned,
it had not finished its first ten paths after about 25 minutes (R26).

The floorplan check divides cells and macros by the L's core of
4,497,847 um2, so one point of utilization is about 45,000 um2. Release 2.0's
placement reads 51.3% (release 1.1: 50.9%), since the port stages add their
flops and cones. Release 1.1 grew by 1.9 points from placement to the
finish, most of it in the trees and hold repair. The target at the finish is
at most 52.5%. R28 finished at 52.3%, with 28,395 um2 of trees against
61,775 um2 in release 1.2 and 505 hold buffers against 796, and its
workload took 66.80 mW, 16.94 mW of it in the trees (release 1.2: 75.40 and
25.07 mW).

Models
------

``make model`` runs two Murphi models with rumur, outside CI.

* The secured-message model has one requester and one responder, two-deep
  channels, sequence numbers per direction up to 4, two key generations and
  one retry. It covers application records, KEY_UPDATE with its acknowledgement,
  VerifyNewKey and END_SESSION, and any message that a state does not expect is
  an error. It found that the responder must keep the previous receive key:
  after a late acknowledgement the requester retries KEY_UPDATE under the old
  key, and a responder with only the new key rejects it. It also found that the
  requester sees a second acknowledgement for each retried request and must
  drop it.
* The command-pipeline model has one session with both directions, the AES
  lane reading the key groups at the start of a command and writing the
  sequence number back at its end, and the SHA lane writing key groups for a
  key update or a derivation, with the busy bits as the only interlock. It
  checks that the sequence number of a key group counts exactly the records
  under that key and that no nonce is used twice. Without the busy bits it
  shows the encrypt write-back over a new key. It also showed that a previous
  key whose sequence number is used up must not be tried.

Each model also runs with its fix taken out and must then show its
counterexample. The models leave out the record contents, the tag
computation (a tag result is a free choice), the store arbiter's timing, and
more than one session.
