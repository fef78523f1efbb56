Cisticola-ATTN plan
===================

Cisticola-ATTN is the windowed attention slice of the camera NPU.
Each head pipe computes attention over 2x8x8 windows of 128 tokens with head dimension 32, with a learned bias indexed by the query-key offset, online softmax and a weighted sum of V.
The block is hardened flat as ``cisticola_attn`` in ASAP7 at 1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with ``PIPES`` head pipes (planned 2, accepted 1 to 2) and seven SRAMs per pipe.
Four instances abut west to east, two heads each, for the network's eight heads.
The ports, registers and resets are in the interface note.

Formats and arithmetic
----------------------

Every step below is exact integer arithmetic, and the reference model does the same steps.
``>>>`` is an arithmetic shift right, which rounds toward minus infinity.

Inputs
~~~~~~

An E4M3 byte has sign s (bit 7), exponent e (bits 6:3) and mantissa f (bits 2:0).
Its value is (-1)^s x M x 2^(E-10) with M = f for e = 0 and M = 8 + f otherwise, and E = max(e, 1).
The codes 0x7F and 0xFF are NaN; they set the NaN error and are used as M = 0.
The largest value is 448.

Dot product
~~~~~~~~~~~

For query q and key k the 32 products are
(-1)^(sq+sk) x Mq x Mk x 2^(Eq+Ek-2), in units of 2^-18.
Each fits in 36 bits, and their sum D fits in a signed 42-bit integer, so the dot product is exact.

Score, bias and running maximum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SCORE_SCALE`` is an unsigned 16-bit value C in units of 2^-14.
The scaled score is signed Q8.8 in log2 units:

    score = sat16((D x C + 2^23) >>> 24)

where sat16 limits to -32768 to 32767.
The bias of query (tq, hq, wq) against key (tk, hk, wk) is the signed Q8.8 entry of row (dt + 1) x 15 + (dh + 7), position dw + 7, with dt = tq - tk, dh = hq - hk, dw = wq - wk.
The biased score is s = sat16(score + bias).

The running maximum m is a signed integer, the ceiling of the largest biased score so far:
c = (s + 255) >>> 8, which lies in -128 to 128.
For the first key of a query m = c and the shift is 0.
For every later key m' = max(m, c) and the shift is h = m' - m.

Probability
~~~~~~~~~~~

With d = s - 256 m' (at most 0), take I = d >>> 8 and F = d - 256 I (0 to 255), k = F >> 2 and r = F mod 4.
The exp2 table holds T[k] = floor(32768 x 2^(k/64) + 0.5) for k = 0 to 63, and T[64] = 65536.
The interpolated value is

    X = T[k] + (((T[k+1] - T[k]) x r) >> 2)

which lies in 32768 to 65535.
The probability is the unsigned Q1.11 value p = X >> (4 - I), and p = 0 when 4 - I is 16 or more.
A key with s = 256 m' gives p = 2048 (1.0), and the key that sets the maximum gives at least 1024.

P·V accumulate
~~~~~~~~~~~~~~

Each of the 32 lanes is a signed 32-bit value in units of 2^-15.
For V element (-1)^sv x Mv x 2^(Ev-10), the term is x = (-1)^sv x p x Mv, shifted as

    t = x << (Ev - 6)   for Ev of 6 or more
    t = x >>> (6 - Ev)  otherwise

which is p x v truncated toward minus infinity to 2^-15.
The normalizer sum l is unsigned in units of 2^-11.
With g = min(h, 31):

    first key:   a = t,              l = p
    later keys:  a = (a >>> g) + t,  l = (l >> g) + p

The lanes never overflow, since their magnitude stays below 128 x 448 x 2^15 = 1,879,048,192, and l lies in 1024 to 262,144.

Output
~~~~~~

Each output is o = a / (16 l), rounded once to BF16 with round to nearest, ties to even.
A lane of 0 gives +0.0 (0x0000).
Every other value has a magnitude between 2^-22 and 2^17, so the result is always a normal BF16 number, and no infinity or NaN can occur.
