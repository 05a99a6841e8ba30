import math
import sys

EPOCH_SAMPLES = 16368
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
TABLE = [int(math.floor(8191 * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5)) for j in range(256)]


def wrap(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def sincos(theta):
    a = (theta >> 6) & 0x3FF
    q, j = a >> 8, a & 0xFF
    t, u = TABLE[j], TABLE[255 - j]
    return [(t, u), (u, -t), (-t, -u), (-u, t)][q]


def rotate(i, q, theta):
    s, c = sincos(theta)
    return (i * c + q * s + 4096) >> 13, (q * c - i * s + 4096) >> 13


def cordic(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for k in range(16):
        if y >= 0:
            x, y, z = wrap(x + (y >> k), 20), wrap(y - (x >> k), 20), (z + ATAN[k]) & 0xFFFF
        else:
            x, y, z = wrap(x - (y >> k), 20), wrap(y + (x >> k), 20), (z - ATAN[k]) & 0xFFFF
    return z


def power(i, q):
    a, b = abs(i), abs(q)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def unwrap(phases, peak, cycles, history, memory, channel, slip_threshold):
    """memory maps address to (tag, step); returns the new cycle count, slip mask and words written"""
    w0 = min(max(peak - 3, 0), 40)
    u = (cycles << 16) | phases[w0]
    new_cycles = u >> 16
    mask = 0
    writes = {}
    for k in range(1, 8):
        lag = w0 + k
        m = wrap(phases[lag] - (u & 0xFFFF), 16)
        word = memory.get(8 * channel + lag % 8)
        valid = history and word is not None and word[0] == lag
        slip = valid and abs(wrap(m - word[1], 16)) > slip_threshold
        step = word[1] if slip else m
        u = (u + step) & ((1 << 30) - 1)
        writes[8 * channel + lag % 8] = (lag, step)
        if slip:
            mask |= 1 << k
        if k == peak - w0:
            new_cycles = u >> 16
    writes[8 * channel + w0 % 8] = (63, 0)
    return new_cycles, mask, writes


def loop(error, kp, ki, integrator, residual, lock_threshold):
    e = wrap(error, 16)
    p = (e * kp) >> 12
    i = (e * ki) >> 16
    integrator = sat(integrator + i, 24)
    frequency = sat(integrator + p, 24)
    residual = (residual + (frequency >> 2)) & 0xFFFF
    return integrator, frequency, residual, abs(e) <= lock_threshold


def closed_loop(kp, ki, phase_offset, frequency_offset, epochs, integrator=0):
    """phase offset in 2^-16 cycle, frequency offset in 2^-32 cycle per sample"""
    frequency = integrator
    residual = 0
    errors = []
    reflected = phase_offset << 16
    for _ in range(epochs):
        lag_phase = (reflected + (frequency_offset - frequency) * (EPOCH_SAMPLES // 2)) & 0xFFFFFFFF
        i, q = rotate(*_lag(20000, lag_phase >> 16), residual)
        error = cordic(i, q)
        integrator, frequency, residual, lock = loop(error, kp, ki, integrator, residual, 400)
        errors.append(wrap(error, 16))
        reflected = (reflected + frequency_offset * EPOCH_SAMPLES) & 0xFFFFFFFF
    return errors


def _lag(amplitude, phase):
    angle = 2 * math.pi * phase / 65536
    return int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))


def self_check():
    assert TABLE[0] == 25 and TABLE[255] == 8191
    i, q = rotate(30000, 30000, 0x2000)
    assert i > 32767 and abs(q) < 200
    assert power(3, 8) == 9


if __name__ == "__main__":
    self_check()
    if len(sys.argv) > 1 and sys.argv[1] == "loop":
        kp, ki, po, fo, n = (int(v, 0) for v in sys.argv[2:7])
        print(closed_loop(kp, ki, po, fo, n))
