Interface of sse_top
====================

The engine is seen by the chip through six interfaces: two message streams
from the mailbox, the accelerator link, the register port, the IDE key port and
the test port. Firmware drives everything through the register port. It parses
SPDM messages in the buffer windows and issues commands, and the engine does
the hashing, key derivation, record encryption and key programming. This page
gives what is seen at the ports and registers. Internal structure is in the
plan.

Conventions
-----------

* Every interface is valid/ready. A beat moves on a rising edge of its clock
  where both are high. A source keeps valid and its data stable until ready.
  The register port is the exception, a four-phase handshake: ``reg_req``
  rises with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, ``reg_ack``
  rises when the access is done, ``reg_req`` falls, and then ``reg_ack``
  falls. ``reg_rdata`` changes only on the edge where ``reg_ack`` rises for a
  read and holds the last read's data otherwise, through a write's
  acknowledge and a reset too.
* Every input lands in a flip-flop and every output is driven by one. A ready
  input acts only on the enables of its port register and on the flip-flops
  that record a beat taken, so the engine learns of a transfer a cycle after
  it. From release 1.2 on, the accelerator request and key ports have a
  second register beside the port register, and their ready inputs also
  select which of the two loads the port register.
* Byte order is little-endian on every bus and in every buffer word. Byte ``i``
  of a 64-bit beat or word is bits ``[8i+7:8i]``, and beat ``k`` of a frame
  carries bytes ``8k`` to ``8k+7``. A 32-bit key-port beat carries bytes ``4k``
  to ``4k+3`` the same way.
* Digests, secrets, keys and IVs are byte strings in their usual order
  (a SHA-384 digest starts with the most significant byte of its first state
  word). They are carried in that byte order.
* Register addresses are word addresses on ``reg_addr``. Unlisted addresses
  read zero and ignore writes. Reserved bits and write-only registers read
  zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock (8.5 ns) and its reset
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1
     -
     - register-port clock (20 ns) and its reset
   * - ``clk_key``, ``rst_key_n``
     - in
     - 1
     -
     - key-port clock (16 ns) and its reset
   * - ``rx_valid``, ``rx_ready`` (out), ``rx_data``, ``rx_keep``, ``rx_last``
     - in
     - 1, 1, 64, 8, 1
     - clk_core
     - receive stream from the mailbox
   * - ``tx_valid``, ``tx_ready`` (in), ``tx_data``, ``tx_keep``, ``tx_last``
     - out
     - 1, 1, 64, 8, 1
     - clk_core
     - transmit stream to the mailbox
   * - ``pka_req_valid``, ``pka_req_ready`` (in), ``pka_req_data``, ``pka_req_last``
     - out
     - 1, 1, 64, 1
     - clk_core
     - requests to the public-key accelerator
   * - ``pka_rsp_valid``, ``pka_rsp_ready`` (out), ``pka_rsp_data``, ``pka_rsp_last``
     - in
     - 1, 1, 64, 1
     - clk_core
     - responses from the accelerator
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - clk_reg
     - register request
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - out
     - 1, 32, 1
     - clk_reg
     - register acknowledge, read data and interrupt level
   * - ``key_valid``, ``key_ready`` (in), ``key_data``, ``key_stream``, ``key_slot``, ``key_last``
     - out
     - 1, 1, 32, 8, 4, 1
     - clk_key
     - IDE key programming
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 8
     - each chain's clock
     - test control and chain inputs
   * - ``scan_out``
     - out
     - 8
     - each chain's clock
     - chain outputs, low while ``scan_mode`` is low

Chains 0 to 5 are clocked by ``clk_core``, chain 6 by ``clk_reg`` and chain 7
by ``clk_key``.

Resets
------

Each reset is asynchronous, active low, and is released inside the engine
through a synchronizer of its own clock. At the rated clock periods each must
be held low for at least 100 ns, which is five periods of the slowest clock
(``clk_reg``), with every clock running. The resets can be asserted and
released in any order and at any time.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - Clears every core register: bank ownership (all banks empty and free),
       command lanes, results, interrupt status and enables, the register file.
       The banks keep their contents, and a command cut by the reset may have
       written part of its result.
       A started receive frame is lost. A transmit frame stops at once.
       The key store and context store are swept to zero (256 cycles after
       release) and every command is refused with ``NOT_READY`` until the sweep
       ends. An accelerator request in flight is abandoned, the request
       port is emptied (``pka_req_valid`` low, its data left as it was), and
       its response is discarded when it arrives. Every register access in
       flight is acknowledged exactly once. An access whose acknowledge reached
       the port before the reset is not done again, and one whose acknowledge
       had not is done after the reset. Key frames queued in the key FIFO are
       discarded. A key frame already started on the key port is finished,
       and so is the frame behind it if the port has already moved that
       frame's first beat into its registers.
   * - ``rst_reg_n``
     - Clears ``reg_ack`` and ``reg_irq``. An access that the core has accepted
       is completed in the core, and its acknowledge is dropped. Core state is
       kept.
   * - ``rst_key_n``
     - Clears the key port, both of its registers from release 1.2 on. A frame in
       flight on ``key_*`` is dropped, and frames queued in the key FIFO are
       discarded. A push that has begun reading its slot when the reset
       reaches the core ends with ``PUSH_DONE``, and its frame is discarded
       with the queued ones. Any other push, including one issued during the
       reset, waits until the FIFO pointers are realigned after the release,
       and its frame is sent. Core state is kept.

No interface accepts a transfer while the logic behind it is in reset.
``rx_ready``, ``pka_rsp_ready``, ``tx_valid`` and ``pka_req_valid`` are low
while the core is in reset, and ``key_valid`` is low while the key domain is
in reset. ``reg_ack`` changes only on ``clk_reg`` edges, is low while
``rst_reg_n`` is low, falls only after ``reg_req``, and does not rise from
the third ``clk_reg`` edge of a core reset until the reset ends. In the first
two edges it can still rise for an access that the core finished before the
reset, whose acknowledge is then already in the synchronizer. Ready signals and ``reg_ack`` follow the
synchronized release, so an interface is ready again within four cycles of its
own clock after its reset pin rises (after the sweep for commands). A transfer
offered from the first cycle after the reset pin rises is held by its
valid/ready or four-phase handshake and taken without loss.

With a ``clk_core`` period T above 8.5 ns, ``rst_reg_n`` must be held low for
at least 14 T less two ``clk_reg`` periods (40 ns), and for no less than
100 ns:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` period
     - least low time of ``rst_reg_n``
   * - up to 10 ns
     - 100 ns
   * - 12.5 ns
     - 135 ns (10.8 periods)
   * - 16 ns
     - 184 ns (11.5 periods)
   * - 20 ns
     - 240 ns (12 periods)

The core can take a register access up to two of its cycles after ``rst_reg_n``
falls. The longest access is a window read that waits for the read and the
write stream of the lane holding the other bank of the same kind (receive or
transmit), and it clears its acknowledge level 12 core cycles after it was
taken. The register side starts its next access no earlier than two
``clk_reg`` periods after the pin rises, and an acknowledge level still high
then would answer that access with the old access's data.

Message streams
---------------

A receive frame is written into a free receive bank (``rx0`` before ``rx1``).
``rx_ready`` is high while a bank is free and the core is out of reset. Each
bank holds one message of up to 4,096 bytes. The frame's length is
``8 x (beats - 1)`` plus the number of set bits of ``rx_keep`` on the last beat.
``rx_keep`` of other beats is ignored. The last beat must keep at least one
byte, and its set bits must be the lowest ones. One cycle after the last beat
the bank becomes full, its length is recorded and interrupt ``RX0`` or ``RX1``
is raised. A frame longer
than 4,096 bytes is taken to its end and dropped, the bank stays free and
``RX_ERR`` is raised. A bank returns to the stream when firmware writes
``RX_RELEASE``.

``rx_ready`` is registered, so it stays high for one cycle after the last beat
that fills the second bank. A beat taken in that cycle starts a frame that is
held in the engine and goes to the first bank released. ``rx_ready`` is low
while such a frame is held.

A transmit bank belongs to firmware until ``TX_SEND`` names it with a length.
It is then sent as ``ceil(length / 8)`` beats, with ``tx_keep`` all ones but on
the last beat and ``tx_last`` on the last beat. After the last beat the bank
returns to firmware, and interrupt ``TX0`` or ``TX1`` is raised. Banks are sent
in the order in which ``TX_SEND`` named them. A frame holds
``tx_valid`` without gaps while ``tx_ready`` is high.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5353_4501``
   * - ``0x001``
     - ``VERSION``
     - RW
     - ``[7:4]`` major, ``[3:0]`` minor SPDM version of the labels, each 0 to 9; reset ``0x12``
   * - ``0x002``
     - ``STATUS``
     - RO
     - ``[0]`` ready (sweep done), ``[1]`` SHA lane busy, ``[2]`` AES lane busy,
       ``[3]`` PKA lane busy, ``[4]`` push lane busy, ``[5]`` accelerator request
       outstanding (set when the request's last beat has been read from its
       sources, cleared when its response is accepted)
   * - ``0x003``
     - ``IRQ_STATUS``
     - RW1C
     - ``[0]`` RX0, ``[1]`` RX1, ``[2]`` RX_ERR, ``[3]`` TX0, ``[4]`` TX1,
       ``[5]`` SHA_DONE, ``[6]`` AES_DONE, ``[7]`` PKA_DONE, ``[8]`` PUSH_DONE,
       ``[9]`` PKA_DISCARD
   * - ``0x004``
     - ``IRQ_ENABLE``
     - RW
     - same bits; ``reg_irq`` is high while any enabled status bit is set
   * - ``0x008``
     - ``CMD``
     - WO
     - ``[7:0]`` opcode, ``[8]`` session, ``[9]`` direction (0 request, 1 response),
       ``[11:10]`` bank (0 ``rx0``, 1 ``rx1``, 2 ``tx0``, 3 ``tx1``), ``[15:12]`` index
       (context, label or slot); the write issues the command
   * - ``0x009``
     - ``ARG0``
     - RW
     - ``[11:0]`` byte offset, ``[28:16]`` byte length
   * - ``0x00A``
     - ``ARG1``
     - RW
     - ``[11:0]`` second byte offset, ``[28:16]`` second byte length
   * - ``0x00B``
     - ``ARG2``
     - RW
     - ``[7:0]`` key stream, ``[11:8]`` key slot tag, ``[13:12]`` second bank
   * - ``0x00C``
     - ``ISSUE``
     - RO
     - outcome of the last ``CMD`` write: ``[3:0]`` status code
   * - ``0x010``
     - ``SHA_RESULT``
     - RO
     - ``[0]`` busy, ``[1]`` done, ``[7:4]`` status code of the last SHA-lane command
   * - ``0x011``
     - ``AES_RESULT``
     - RO
     - as ``SHA_RESULT``, and ``[8]`` the command ended ``OK`` under the previous key
       (0 after ``TAG_FAIL``)
   * - ``0x012``
     - ``PKA_RESULT``
     - RO
     - as ``SHA_RESULT``
   * - ``0x013``
     - ``PUSH_RESULT``
     - RO
     - as ``SHA_RESULT``
   * - ``0x014``
     - ``SLOTS``
     - RO
     - ``[3:0]`` link-key slot valid (a push leaves it set), ``[7:4]`` previous
       receive key valid for (session 0 request, session 0 response, session 1
       request, session 1 response)
   * - ``0x020``
     - ``RX_STATUS``
     - RO
     - ``[1:0]`` bank full (rx0, rx1), ``[3:2]`` bank held by a command
   * - ``0x021``
     - ``RX0_LEN``
     - RO
     - ``[12:0]`` length in bytes of the frame in ``rx0``
   * - ``0x022``
     - ``RX1_LEN``
     - RO
     - as ``RX0_LEN`` for ``rx1``
   * - ``0x023``
     - ``RX_RELEASE``
     - WO
     - ``[0]`` release ``rx0``, ``[1]`` release ``rx1``
   * - ``0x024``
     - ``TX_STATUS``
     - RO
     - ``[1:0]`` bank queued or being sent (tx0, tx1), ``[3:2]`` bank held by a command
   * - ``0x025``
     - ``TX_SEND``
     - WO
     - ``[12:0]`` length in bytes (1 to 4,096), ``[16]`` bank (0 ``tx0``, 1 ``tx1``)
   * - ``0x026``
     - ``WINDOW``
     - RW
     - ``[0]`` receive bank of the receive window, ``[1]`` transmit bank of the transmit window
   * - ``0x400`` to ``0x7FF``
     - ``RX_WIN``
     - RO
     - receive window: address ``0x400 + 2w + h`` is half ``h`` of word ``w``
       (``h`` = 0 for bytes ``8w`` to ``8w+3``)
   * - ``0x800`` to ``0xBFF``
     - ``TX_WIN``
     - RW
     - transmit window, laid out as ``RX_WIN``

The receive window reads a bank only while it is full and no command holds
it, and a read past the frame's length returns what the bank held before. The
transmit window reads and writes a bank only while firmware owns it and no
command holds it. Otherwise a window read returns zero and a write is dropped.

Commands
--------

Firmware writes ``ARG0`` to ``ARG2`` and then ``CMD``. The command goes to its
lane. ``ISSUE`` tells at once whether it was accepted. An accepted command sets
its lane's busy bit and clears done, and when it ends, busy falls, done rises,
the status code is written and the lane's interrupt is raised. The four lanes
(SHA, AES, PKA, push) run side by side. A command holds every bank that it
names until it ends.

.. list-table::
   :header-rows: 1

   * - code
     - status
     - meaning
   * - 0
     - ``OK``
     - accepted, or done with success
   * - 1
     - ``BUSY``
     - the lane, a named bank, a session direction or a slot is in use
   * - 2
     - ``BAD_ARG``
     - unknown opcode, a range outside a bank or frame, or a bank that firmware does not own
   * - 3
     - ``NOT_READY``
     - the store sweep after a core reset has not ended
   * - 4
     - ``TAG_FAIL``
     - the GCM tag did not match under the current or the previous key
   * - 5
     - ``MISMATCH``
     - the verify data compare failed
   * - 6
     - ``SIG_FAIL``
     - the accelerator reported a bad signature
   * - 7
     - ``NO_KEY``
     - the named slot or session direction has no valid key

A range (offset, length) lies within the named bank, and for a receive bank
within the received frame. A range of length zero is out of range, which
applies to ranges only and not to the AAD and text lengths of the AES lane. A
command that reads a receive bank needs it full, and a command that names a
transmit bank needs it owned by firmware (not queued or being sent). A hash
update may read a receive bank or a transmit bank. An index beyond its table
(context above 3, context string above 2, slot above 3) is ``BAD_ARG``.
Fields and registers that a command's row does not name are ignored. Among
them are the length fields of ``VERIFY_WRITE``, ``VERIFY_CHECK`` and the PKA
ranges, whose lengths are fixed, and the index of a ``DECRYPT`` without a
slot. The register file takes ``ARG0`` to ``ARG2`` at the ``CMD`` write, so
they can be rewritten while a command runs. The checks are made in this
order, and the first that fails gives ``ISSUE``:

#. unknown opcode or index: ``BAD_ARG``
#. lane, bank, session direction or slot in use: ``BUSY``
#. range, bank kind or ownership: ``BAD_ARG``
#. sweep not ended: ``NOT_READY``
#. no valid key in the session direction or slot: ``NO_KEY``

A refused command changes only ``ISSUE``.

SHA lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - action
   * - ``0x01``
     - ``HASH_INIT``
     - index = context 0 to 3
     - start a new SHA-384 hash in the context
   * - ``0x02``
     - ``HASH_UPDATE``
     - index, bank, ``ARG0`` range
     - append the bytes of the range to the context's message
   * - ``0x03``
     - ``HASH_FINAL``
     - index, session; optional ``ARG1`` offset in a transmit bank given by ``ARG2[13:12]`` when ``ARG1`` length is 48
     - the digest of the message so far becomes the session's transcript digest ``TH``.
       The context is left as it was, so the hash goes on. With ``ARG1`` length 48 the digest is also written into the bank.
       Any other ``ARG1`` length writes nothing, and ``ARG1`` and ``ARG2`` are then not checked
   * - ``0x10``
     - ``DERIVE_HS``
     - session
     - handshake secrets, finished keys and both directions' handshake keys from the
       session's ECDHE secret and ``TH`` (TH1)
   * - ``0x11``
     - ``DERIVE_DATA``
     - session
     - master secret, data secrets, export master secret and both directions' data keys from ``TH`` (TH2)
   * - ``0x12``
     - ``KEY_UPDATE``
     - session, direction
     - new data secret, key and IV of the direction, sequence number 0.
       The replaced key, IV and sequence number are kept as the direction's previous key
   * - ``0x13``
     - ``SIGN_DIGEST``
     - session, index = context string 0 to 2
     - the SPDM 1.2 signing digest over ``TH``, kept for ``PKA_SIGN`` and ``PKA_VERIFY``
   * - ``0x14``
     - ``VERIFY_WRITE``
     - session, direction, bank (transmit), ``ARG0`` offset
     - HMAC of ``TH`` under the direction's finished key, written as 48 bytes at the offset
   * - ``0x15``
     - ``VERIFY_CHECK``
     - session, direction, bank (receive), ``ARG0`` offset
     - the same HMAC compared in constant time with the 48 bytes at the offset; ``MISMATCH`` if not equal

Context strings: 0 ``responder-key_exchange_rsp signing``, 1
``requester-finish signing``, 2 ``responder-challenge_auth signing``.

The key schedule is SPDM 1.2 with SHA-384 (hash length 48). ``bin_str`` is
the 16-bit length (little-endian), the version string, the label and the
context. The version string is ``"spdm"``, the major digit of ``VERSION``, a
period, the minor digit and a space (``"spdm1.2 "`` for the reset value).
HKDF-Expand gives one HMAC block, truncated to the length.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - derivation
   * - ``DERIVE_HS``
     - handshake secret
     - HMAC(48 zero bytes, ECDHE secret)
   * -
     - request and response handshake secrets
     - Expand(handshake secret, ``"req hs data"`` or ``"rsp hs data"``, TH, 48)
   * -
     - finished keys
     - Expand(direction handshake secret, ``"finished"``, none, 48)
   * -
     - keys and IVs
     - Expand(direction secret, ``"key"``, none, 32) and (``"iv"``, none, 12), sequence numbers 0
   * - ``DERIVE_DATA``
     - salt
     - Expand(handshake secret, ``"derived"``, none, 48)
   * -
     - master secret
     - HMAC(salt, 48 zero bytes)
   * -
     - data secrets
     - Expand(master secret, ``"req app data"`` or ``"rsp app data"``, TH, 48)
   * -
     - export master secret
     - Expand(master secret, ``"exp master"``, TH, 48)
   * -
     - keys and IVs
     - as for ``DERIVE_HS``, from the data secrets
   * - ``KEY_UPDATE``
     - data secret
     - Expand(data secret, ``"traffic upd"``, none, 48), then key and IV as above

The signing digest is SHA-384 of 64 bytes of ``"dmtf-spdm-v1.2.*"`` four
times, zero bytes up to 100 bytes less the context string, the context string,
and ``TH`` (148 bytes in all).

``DERIVE_HS`` and ``DERIVE_DATA`` make the previous keys of the session
invalid. A ``KEY_UPDATE`` of a direction without a key (handshake or data) is
refused with ``NO_KEY``. A ``KEY_UPDATE`` or ``DERIVE_*`` that names a session
direction used by a running AES command is refused with ``BUSY``, and so is an
AES command on a session direction that such a command is deriving. Key, IV
and sequence number of a direction are always written together.

The engine does not check the SPDM order, and firmware keeps the order of
DSP0274. A command out of order runs on the stores as they are, which are zero
after a core reset. This holds for:

* ``DERIVE_HS`` before any ``PKA_ECDHE`` or ``HASH_FINAL`` of the session,
* ``DERIVE_DATA`` before ``DERIVE_HS``,
* ``KEY_UPDATE`` before ``DERIVE_DATA``, which expands the stored data secret,
* a hash of a context that was never started with ``HASH_INIT``,
* ``PKA_SIGN`` or ``PKA_VERIFY`` before ``SIGN_DIGEST``.

AES lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - action
   * - ``0x20``
     - ``ENCRYPT``
     - session, direction, bank (transmit), ``ARG0`` = AAD length (offset field) and text length (length field)
     - AES-256-GCM over the bank: bytes 0 to AAD length - 1 are the AAD, the next text length bytes are
       encrypted in place, and the 16-byte tag follows them
   * - ``0x21``
     - ``DECRYPT``
     - as ``ENCRYPT`` with a receive bank; optional ``ARG1`` range of 40 plaintext bytes and index = link-key slot 0 to 3
     - the tag after the ciphertext is checked first. On a match the text is decrypted in place.
       With ``ARG1`` length 40, those plaintext bytes (offsets in the bank) go to the slot, and the bank gets zeros in their place.
       The 40 bytes must lie within the text (from the AAD length to the AAD length plus the text length), or the command is ``BAD_ARG``.
       Any other ``ARG1`` length names no slot, and ``ARG1`` and the index are then not checked

A text length of zero is allowed, and the tag then covers the AAD alone. The
nonce is the direction's 12-byte IV with the 64-bit sequence number XORed
into its first eight bytes, little-endian. The sequence number advances by one
after every command that ends with ``OK``. A failed tag leaves the bank, the
sequence numbers and the slots unchanged.

``DECRYPT`` tries the current key of the direction first. If the tag fails and
the direction has a previous key (after ``KEY_UPDATE``), the previous key and
its sequence number are tried. ``AES_RESULT[8]`` tells which key was used. A
record that verifies under the current key discards the previous key.

``DECRYPT`` into a slot clears the slot's valid bit before the first write of
the slot and sets it after the last. It is refused with ``BUSY`` while the slot
is being pushed, and a push of a slot with a running decrypt, or that is not
valid, is refused (``BUSY`` or ``NO_KEY``). An encrypt or decrypt on a
direction without a key is refused with ``NO_KEY``.

PKA lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - request
     - response
   * - ``0x30``
     - ``PKA_ECDHE``
     - session, bank (receive) and ``ARG0`` offset of the peer's 96-byte public key,
       ``ARG2[13:12]`` transmit bank and ``ARG1`` offset for the own key
     - header, 12 beats of the peer's key
     - header, 12 beats of the own public key (to the transmit bank), 6 beats of the shared secret (to the key store)
   * - ``0x31``
     - ``PKA_SIGN``
     - ``ARG2[13:12]`` transmit bank, ``ARG1`` offset
     - header, 6 beats of the signing digest
     - header, 12 beats of signature (to the transmit bank)
   * - ``0x32``
     - ``PKA_VERIFY``
     - bank (receive), ``ARG0`` offset of the 96-byte signature
     - header, 6 beats of the signing digest, 12 beats of signature
     - header, 1 beat: ``[0]`` is 1 for a good signature, else ``SIG_FAIL``

The header beat holds the operation code (1 ECDHE, 2 SIGN, 3 VERIFY) in
``[7:0]`` and a 16-bit request number in ``[31:16]``, other bits zero. The
accelerator echoes both in its response header. Only ``[7:0]`` and
``[31:16]`` of the response header are compared, and its other bits are
ignored. One request is outstanding at a time. In release 1.1 request beats leave at most every second cycle, because
``pka_req_valid`` falls after each beat taken. In releases 1.2 and 2.0 a beat
leaves in every cycle in which ``pka_req_ready`` is high and a beat is queued,
and ``pka_req_valid`` stays high between them. The queue is fed by the
request's sources, which deliver about one beat in three cycles. The buffer
hub keeps two read places for the link, so a receive bank gives two beats in
six cycles, and the signing digest takes one context-store read a word. A
request with ``pka_req_ready`` held high therefore still takes about 3.7
cycles a beat in every release. The request number advances
with every request and is not cleared by a core reset, so a response to a
request from before a reset never matches. A request cut by a core reset may
already have used up its number, so the next request's number can be more
than one higher.

A response is accepted only if its header matches the outstanding request and
``pka_rsp_last`` comes exactly on the last beat of the operation. Any other
response is taken to its last beat and discarded, ``PKA_DISCARD`` is raised, and
the request stays outstanding. Nothing of a discarded response reaches a bank or
the key store.

Push lane
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - action
   * - ``0x40``
     - ``KEY_PUSH``
     - index = link-key slot, ``ARG2`` stream and slot tag
     - the slot's 40 bytes go out on the key port as one frame of 10 beats

A key frame carries the 32-byte key and then the 8-byte IFV, with
``key_stream`` and ``key_slot`` from ``ARG2`` on every beat and ``key_last`` on
the tenth. ``PUSH_DONE`` means that the frame is in the key FIFO. Frames leave
in order, whole, and a started frame is never cut by the core. The FIFO holds
one frame beyond the one being sent, and a push waits for room. In release
1.1 ``key_valid`` falls after each beat taken, so a frame takes at least 20
cycles of ``clk_key``. In releases 1.2 and 2.0 the ten beats of a frame leave
in ten consecutive cycles while ``key_ready`` is held high. A frame already
in the FIFO follows the one before at once. Otherwise ``key_valid`` is low for
a few cycles while the new frame's write pointer passes its synchronizer.

.. list-table:: Beat rate with ready held high
   :header-rows: 1

   * - port
     - release 1.1
     - release 1.2
     - release 2.0
   * - ``pka_req_*``, cycles per beat of a request
     - 3.71 (SIGN), at most one beat every second cycle
     - 3.71 (SIGN), a beat in every cycle that one is queued
     - 3.71 (SIGN), a beat in every cycle that one is queued
   * - ``key_*``, cycles per beat of a frame
     - 1.90
     - 1.00
     - 1.00

Each figure runs from the first beat taken of a request or frame to its last
beat plus one cycle, over its beats, and is the worst of the bench's held-ready
phase. The request figure is the worst over all three operations, so
``PKA_ECDHE`` and ``PKA_VERIFY`` requests take at most the cycles a beat of
``PKA_SIGN``. Releases 1.1 and 1.2 were measured in run R20, and release 2.0
in the sign-off's bench run of R29 (commit 3d8f793).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes on one bank
     - the second command is refused with ``BUSY``
   * - window access to a bank held by a command, or not owned by firmware
     - read zero, write dropped
   * - ``RX_RELEASE`` or ``TX_SEND`` of a bank held by a command
     - ignored
   * - ``RX_RELEASE`` of a bank that is not full (empty, or being filled by the stream)
     - ignored, and the frame is kept
   * - ``TX_SEND`` of a bank already queued, or with a length of 0 or over 4,096
     - ignored
   * - ``KEY_UPDATE`` or ``DERIVE_*`` while an AES command uses that session direction, or the reverse
     - the second is refused with ``BUSY``
   * - ``DECRYPT`` into a slot being pushed, or a push of a slot being written
     - the second is refused with ``BUSY``
   * - two commands on one lane
     - the second is refused with ``BUSY``
   * - hash updates of one or two contexts
     - run one at a time, each accepted only while the SHA lane is idle; a
       context is saved and restored at block boundaries
   * - a command in the cycle after a receive frame's last beat
     - the bank becomes full first, so the command sees it full
   * - ``IRQ_STATUS`` clear in the cycle that raises the same bit
     - the bit stays set
   * - ``PKA_ECDHE`` of a session while ``DERIVE_HS`` of that session runs, or the reverse
     - not allowed, because the derivation can read a mix of old and new secret words.
       The two must not overlap
   * - ``SIGN_DIGEST`` while ``PKA_SIGN`` or ``PKA_VERIFY`` runs, or the reverse
     - not allowed, because the request can carry a mix of old and new digest words.
       The two must not overlap
   * - ``VERSION`` write while a SHA-lane command runs
     - the command keeps the value it read at its start, and the new value applies from the next command
   * - other store accesses of two lanes
     - arbitrated word by word, and a key, IV and sequence number group is never split
