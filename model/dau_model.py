# Vicunex-DAU reference model

MASK32 = 0xFFFFFFFF
DIGIT_BITS = 16
DIGIT_MASK = 0xFFFF
WORD64_MASK = (1 << 64) - 1

# SHA-256 (FIPS 180-4)

SHA256_K = [
    0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
    0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
    0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
    0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
    0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
    0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
    0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
    0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2,
]

SHA256_H0 = [
    0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a,
    0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19,
]


def rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK32


def sha256_pad(message):
    bit_length = 8 * len(message)
    padded = message + b"\x80"
    padded += b"\x00" * ((56 - len(padded)) % 64)
    return padded + bit_length.to_bytes(8, "big")


def sha256_compress(state, block):
    # Keep the schedule as a 16-word ring written in place, like the RTL
    w = [int.from_bytes(block[4 * i:4 * i + 4], "big") for i in range(16)]
    a, b, c, d, e, f, g, h = state

    for t in range(64):
        if t >= 16:
            w15 = w[(t - 15) % 16]
            w2 = w[(t - 2) % 16]
            s0 = rotr(w15, 7) ^ rotr(w15, 18) ^ (w15 >> 3)
            s1 = rotr(w2, 17) ^ rotr(w2, 19) ^ (w2 >> 10)
            w[t % 16] = (w[t % 16] + s0 + w[(t - 7) % 16] + s1) & MASK32

        big_s1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25)
        choose = (e & f) ^ (~e & g)
        t1 = (h + big_s1 + choose + SHA256_K[t] + w[t % 16]) & MASK32
        big_s0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22)
        majority = (a & b) ^ (a & c) ^ (b & c)
        t2 = (big_s0 + majority) & MASK32
        h, g, f, e, d, c, b, a = g, f, e, (d + t1) & MASK32, c, b, a, (t1 + t2) & MASK32

    return [(x + y) & MASK32 for x, y in zip(state, (a, b, c, d, e, f, g, h))]


def sha256(message):
    message = bytes(message)
    padded = sha256_pad(message)
    state = list(SHA256_H0)
    for offset in range(0, len(padded), 64):
        state = sha256_compress(state, padded[offset:offset + 64])
    return b"".join(x.to_bytes(4, "big") for x in state)


# Word and byte packing

def words_to_bytes(words):
    return b"".join((w & MASK32).to_bytes(4, "big") for w in words)


def bytes_to_words(data):
    if len(data) % 4:
        raise ValueError("byte string is not a whole number of words")
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def int_to_words(value, count):
    # Least significant word first
    return [(value >> (32 * i)) & MASK32 for i in range(count)]


def words_to_int(words):
    value = 0
    for i, w in enumerate(words):
        value |= (w & MASK32) << (32 * i)
    return value


def u64_to_words(value):
    # Most significant word first
    return [(value >> 32) & MASK32, value & MASK32]


def words_to_u64(words):
    return ((words[0] & MASK32) << 32) | (words[1] & MASK32)


# Hash_DRBG with SHA-256 (NIST SP 800-90A, section 10.1.1)

SEEDLEN_BITS = 440
SEEDLEN_BYTES = SEEDLEN_BITS // 8


def hash_df(data, bits=SEEDLEN_BITS):
    out = b""
    counter = 1
    while 8 * len(out) < bits:
        out += sha256(bytes([counter]) + bits.to_bytes(4, "big") + data)
        counter += 1
    return out[:bits // 8]


def add_seedlen(*values):
    total = sum(int.from_bytes(v, "big") if isinstance(v, bytes) else v for v in values)
    return (total % (1 << SEEDLEN_BITS)).to_bytes(SEEDLEN_BYTES, "big")


class HashDrbg:
    def __init__(self):
        self.v = None
        self.c = None
        self.counter = 0

    @property
    def instantiated(self):
        return self.v is not None

    def instantiate(self, entropy, nonce):
        if len(entropy) != 32 or len(nonce) != 16:
            raise ValueError("instantiate takes 32 entropy bytes and 16 nonce bytes")
        self.v = hash_df(entropy + nonce)
        self.c = hash_df(b"\x00" + self.v)
        self.counter = 1

    def reseed(self, entropy):
        if len(entropy) != 32:
            raise ValueError("reseed takes 32 entropy bytes")
        self.v = hash_df(b"\x01" + self.v + entropy)
        self.c = hash_df(b"\x00" + self.v)
        self.counter = 1

    def generate256(self):
        out = sha256(self.v)
        h = sha256(b"\x03" + self.v)
        self.v = add_seedlen(self.v, h, self.c, self.counter)
        self.counter += 1
        return out


# Integer helpers for key generation and the model

def mod_exp(base, exponent, modulus):
    result = 1
    base %= modulus
    while exponent:
        if exponent & 1:
            result = result * base % modulus
        base = base * base % modulus
        exponent >>= 1
    return result % modulus


def mod_inverse(value, modulus):
    old_r, r = value % modulus, modulus
    old_s, s = 1, 0
    while r:
        quotient = old_r // r
        old_r, r = r, old_r - quotient * r
        old_s, s = s, old_s - quotient * s
    if old_r != 1:
        raise ValueError("value has no inverse")
    return old_s % modulus


# Montgomery multiplication, radix 2^16 CIOS

def digit_count(m):
    return 4 * m


def mont_r(m):
    return 1 << (64 * m)


def n_prime16(n):
    return (-mod_inverse(n, 1 << DIGIT_BITS)) & DIGIT_MASK


def r2_mod_n(n, m):
    return (1 << (128 * m)) % n


def to_digits(value, count):
    return [(value >> (DIGIT_BITS * j)) & DIGIT_MASK for j in range(count)]


def from_digits(digits):
    value = 0
    for j, d in enumerate(digits):
        value |= d << (DIGIT_BITS * j)
    return value


def mont_mul(a, b, n, n_prime, m):
    s = digit_count(m)
    a_digits = to_digits(a, s)
    b_digits = to_digits(b, s)
    n_digits = to_digits(n, s)
    t = [0] * (s + 1)

    for i in range(s):
        a_i = a_digits[i]

        # Form the quotient from the lowest column before the row runs
        q_i = ((t[0] + a_i * b_digits[0]) * n_prime) & DIGIT_MASK

        # Accumulate t + a_i B + q_i N and shift down one digit
        carry = 0
        for j in range(s):
            x = t[j] + a_i * b_digits[j] + q_i * n_digits[j] + carry
            if j > 0:
                t[j - 1] = x & DIGIT_MASK
            carry = x >> DIGIT_BITS

        # Fold the carry into the top digit, held beside the array
        x = t[s] + carry
        t[s - 1] = x & DIGIT_MASK
        t[s] = x >> DIGIT_BITS

    # Subtract N once if needed
    result = from_digits(t)
    if result >= n:
        result -= n
    return result


def mont_mul_words(a, b, n, n_prime, m):
    # Same algorithm with one 64-bit word per cycle, as the four elements see it
    a_digits = to_digits(a, 4 * m)
    b_words = [(b >> (64 * w)) & WORD64_MASK for w in range(m)]
    n_words = [(n >> (64 * w)) & WORD64_MASK for w in range(m)]
    t_words = [0] * m
    t_top = 0

    for i in range(4 * m):
        a_i = a_digits[i]
        q_i = (((t_words[0] & DIGIT_MASK) + a_i * (b_words[0] & DIGIT_MASK)) * n_prime) & DIGIT_MASK

        # Accumulate one word a cycle through the column-carry loop
        sums = []
        carry = 0
        for w in range(m):
            x = t_words[w] + a_i * b_words[w] + q_i * n_words[w] + carry
            sums.append(x & WORD64_MASK)
            carry = x >> 64
        top = t_top + carry

        # Realign by one digit
        for w in range(m):
            upper = sums[w + 1] if w + 1 < m else top
            t_words[w] = ((sums[w] >> DIGIT_BITS) | (upper << 48)) & WORD64_MASK
        t_top = top >> DIGIT_BITS

    result = 0
    for w in range(m):
        result |= t_words[w] << (64 * w)
    result |= t_top << (64 * m)
    if result >= n:
        result -= n
    return result


# RSA verification as the sequencer runs it

PUBLIC_EXPONENT = 65537


def rsa_verify_steps(s, n, n_prime, r2, m):
    steps = []

    # Bring S into Montgomery form
    sr = mont_mul(s, r2, n, n_prime, m)
    steps.append(sr)

    # Square sixteen times
    x = sr
    for _ in range(16):
        x = mont_mul(x, x, n, n_prime, m)
        steps.append(x)

    # Multiply by S R, then leave Montgomery form
    x = mont_mul(x, sr, n, n_prime, m)
    steps.append(x)
    x = mont_mul(x, 1, n, n_prime, m)
    steps.append(x)
    return steps


def rsa_verify(s, n, n_prime, r2, m):
    return rsa_verify_steps(s, n, n_prime, r2, m)[-1]


# PKCS#1 v1.5 encoding for SHA-256 (RFC 8017, section 9.2)

SHA256_DIGEST_INFO = bytes.fromhex("3031300d060960864801650304020105000420")


def emsa_pkcs1_v15(message, length_bits):
    k = length_bits // 8
    t = SHA256_DIGEST_INFO + sha256(message)
    if k < len(t) + 11:
        raise ValueError("modulus too short for the encoding")
    return b"\x00\x01" + b"\xff" * (k - len(t) - 3) + b"\x00" + t


def emsa_pkcs1_v15_int(message, length_bits):
    return int.from_bytes(emsa_pkcs1_v15(message, length_bits), "big")


# Key blob

def key_blob(n, m):
    length = 64 * m
    words = [length, n_prime16(n)]
    words += int_to_words(n, 2 * m)
    words += int_to_words(r2_mod_n(n, m), 2 * m)
    return words


def key_digest(blob_words):
    return sha256(words_to_bytes(blob_words))


# Permission byte layout

def enables_from_permissions(p):
    invasive = noninvasive = secure = trace = cti = 0
    for d in range(8):
        byte = (p >> (8 * d)) & 0xFF
        invasive |= (byte & 1) << d
        noninvasive |= ((byte >> 1) & 1) << d
        secure |= ((byte >> 2) & 1) << d
        trace |= ((byte >> 3) & 1) << d
        cti |= ((byte >> 4) & 0xF) << (4 * d)
    return {"invasive": invasive, "noninvasive": noninvasive, "secure": secure,
            "trace": trace, "cti": cti}


def apb_forwarded(p, paddr, write, pprot):
    d = (paddr >> 13) & 7
    byte = (p >> (8 * d)) & 0xFF
    allowed = byte & (1 if write else 2)
    if not pprot & 2:
        allowed = allowed and byte & 4
    return bool(allowed)


# Session model at message level

OP_GET_CHALLENGE = 0x01
OP_LOAD_KEY = 0x02
OP_SIGNATURE = 0x03
OP_LOCK = 0x04

OK = 0x00
ERR_FORMAT = 0x01
ERR_SEQUENCE = 0x02
ERR_KEY = 0x03
ERR_LENGTH = 0x04
ERR_RANGE = 0x05
ERR_SIGNATURE = 0x06
ERR_LOCKED = 0x07

REG_CAPABILITY = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_MOD_LEN = 0x03
REG_FAIL_COUNT = 0x04
REG_LAST_STATUS = 0x05
REG_MUL_CYCLES_LO = 0x06
REG_MUL_CYCLES_HI = 0x07
REG_GRANT0 = 0x08

RING_DONE = 0x00
RING_CORE_IN_RESET = 0x01
RING_NO_REGISTER = 0x02

SESSION_IDLE = "idle"
SESSION_CHALLENGE = "challenge"
SESSION_KEY = "key"

MOD_LEN_MIN = 16
MOD_LEN_MAX = 48


def header(opcode, status, count):
    return ((opcode & 0xFF) << 24) | ((status & 0xFF) << 16) | (count & 0xFFFF)


class TrngSource:
    def __init__(self, words):
        self.words = list(words)
        self.index = 0

    def take(self, count):
        if self.index + count > len(self.words):
            raise RuntimeError("TRNG word stream exhausted")
        taken = self.words[self.index:self.index + count]
        self.index += count
        return taken


class DauModel:
    def __init__(self, trng_words, key_digest=bytes(32), device_id=0, fuse_valid=True, elements=4):
        self.fuse_key_digest = bytes(key_digest)
        self.fuse_device_id = device_id
        self.fuse_valid = fuse_valid
        self.elements = elements
        self.core_reset(trng_words)

    # Core reset

    def core_reset(self, trng_words=None):
        if trng_words is not None:
            self.trng = TrngSource(trng_words)
        self.grants = 0
        self.mod_len = 0x30
        self.fail_count = 0
        self.last_status = 0
        self.session = SESSION_IDLE
        self.session_m = None
        self.challenge = None
        self.permissions = None
        self.key = None

        # Instantiate from the first 12 words after reset
        self.drbg = HashDrbg()
        seed = words_to_bytes(self.trng.take(12))
        self.drbg.instantiate(seed[:32], seed[32:])

    # Locks

    def lock(self):
        self.grants = 0
        self.end_session()

    def end_session(self, lock=False):
        # A lock that arrives with the message clears the grants too, whatever
        # the message's status
        if lock:
            self.grants = 0
        self.session = SESSION_IDLE
        self.session_m = None
        self.challenge = None
        self.permissions = None
        self.key = None

    def count_failure(self):
        self.fail_count = min(self.fail_count + 1, 255)

    # Mailbox

    def request(self, words, lock_during=False):
        if not words:
            raise ValueError("a request has at least a header word")
        opcode = (words[0] >> 24) & 0xFF
        count = words[0] & 0xFFFF
        payload = list(words[1:])
        if len(payload) != count:
            raise ValueError("COUNT %d does not match %d payload words" % (count, len(payload)))

        if opcode == OP_GET_CHALLENGE:
            status, response = self.get_challenge(payload, lock_during)
        elif opcode == OP_LOAD_KEY:
            status, response = self.load_key(payload, lock_during)
        elif opcode == OP_SIGNATURE:
            status, response = self.signature(payload, lock_during)
        elif opcode == OP_LOCK:
            self.lock()
            status, response = OK, []
        else:
            # An unknown opcode keeps the session, unless a lock arrives with it
            if lock_during:
                self.lock()
            status, response = ERR_FORMAT, []

        if status in (ERR_KEY, ERR_RANGE, ERR_SIGNATURE):
            self.count_failure()
        self.last_status = status
        return [header(opcode, status, len(response))] + response

    def get_challenge(self, payload, lock_during):
        if len(payload) != 2:
            self.end_session(lock_during)
            return ERR_FORMAT, []

        # A lock while waiting for entropy does not abort the challenge
        if lock_during:
            self.lock()

        self.end_session()
        self.drbg.reseed(words_to_bytes(self.trng.take(8)))
        nonce = self.drbg.generate256()
        p = words_to_u64(payload)
        response = bytes_to_words(nonce) + u64_to_words(self.fuse_device_id) + u64_to_words(p)
        self.session = SESSION_CHALLENGE
        self.challenge = words_to_bytes(response)
        self.permissions = p
        return OK, response

    def load_key(self, payload, lock_during):
        m = self.mod_len
        m_in_range = MOD_LEN_MIN <= m <= MOD_LEN_MAX
        if m_in_range and len(payload) != 2 + 4 * m:
            self.end_session(lock_during)
            return ERR_FORMAT, []

        if self.session != SESSION_CHALLENGE:
            self.end_session(lock_during)
            return ERR_SEQUENCE, []

        if lock_during:
            self.lock()
            return ERR_LOCKED, []

        if not m_in_range or payload[0] != 64 * m:
            self.end_session()
            return ERR_LENGTH, []

        if not self.fuse_valid or key_digest(payload) != self.fuse_key_digest:
            self.end_session()
            return ERR_KEY, []

        self.session = SESSION_KEY
        self.session_m = m
        self.key = {
            "n_prime": payload[1] & DIGIT_MASK,
            "n": words_to_int(payload[2:2 + 2 * m]),
            "r2": words_to_int(payload[2 + 2 * m:2 + 4 * m]),
        }
        return OK, []

    def signature(self, payload, lock_during):
        # Without an accepted key there is no session length to check COUNT against
        if self.session == SESSION_KEY and len(payload) != 2 * self.session_m:
            self.end_session(lock_during)
            return ERR_FORMAT, []

        if self.session != SESSION_KEY:
            self.end_session(lock_during)
            return ERR_SEQUENCE, []

        if lock_during:
            self.lock()
            return ERR_LOCKED, []

        m = self.session_m
        key = self.key
        challenge = self.challenge
        p = self.permissions
        self.end_session()

        s = words_to_int(payload)
        if s >= key["n"]:
            return ERR_RANGE, []

        result = rsa_verify(s, key["n"], key["n_prime"], key["r2"], m)
        if result != emsa_pkcs1_v15_int(challenge, 64 * m):
            return ERR_SIGNATURE, []

        self.grants = p
        return OK, []

    # Enables and APB filter

    def enables(self):
        return enables_from_permissions(self.grants)

    def apb_forwarded(self, paddr, write, pprot):
        return apb_forwarded(self.grants, paddr, write, pprot)

    # Register ring

    def status_register(self):
        value = 0
        value |= int(self.grants != 0)
        value |= int(self.session != SESSION_IDLE) << 1
        value |= int(self.session == SESSION_KEY) << 2
        value |= int(self.drbg.instantiated) << 4
        value |= int(bool(self.fuse_valid)) << 5
        return value

    def ring_read(self, address):
        if address == REG_CAPABILITY:
            return self.elements & 0xF, RING_DONE
        if address == REG_CONTROL:
            return 0, RING_DONE
        if address == REG_STATUS:
            return self.status_register(), RING_DONE
        if address == REG_MOD_LEN:
            return self.mod_len, RING_DONE
        if address == REG_FAIL_COUNT:
            return self.fail_count, RING_DONE
        if address == REG_LAST_STATUS:
            return self.last_status, RING_DONE
        if address in (REG_MUL_CYCLES_LO, REG_MUL_CYCLES_HI):
            # The cycle count is not modelled
            return None, RING_DONE
        if REG_GRANT0 <= address < REG_GRANT0 + 8:
            return (self.grants >> (8 * (address - REG_GRANT0))) & 0xFF, RING_DONE
        return 0, RING_NO_REGISTER

    def ring_write(self, address, data):
        data &= 0xFF
        if address == REG_CONTROL:
            if data & 1:
                self.lock()
            return data, RING_DONE
        if address == REG_MOD_LEN:
            self.mod_len = data
            return data, RING_DONE
        if address == REG_FAIL_COUNT:
            self.fail_count = 0
            return data, RING_DONE
        return data, RING_NO_REGISTER
