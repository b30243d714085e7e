import numpy as np

from aisd_model import FLAG, FLAG_COST_MAX, PREDECESSORS, SUCCESSORS, check_scan

# exact decoder over many bursts of one length, used to search noise realizations only.
# Every burst it picks is decoded again by aisd_model, which checks the wrapped metrics.

PRED0 = np.array([PREDECESSORS[s][0][0] for s in range(8)])
PRED1 = np.array([PREDECESSORS[s][1][0] for s in range(8)])
PRED_E = np.array([PREDECESSORS[s][0][1] for s in range(8)])
SUCC0 = np.array([SUCCESSORS[s][0][0] for s in range(8)])
SUCC1 = np.array([SUCCESSORS[s][1][0] for s in range(8)])
SUCC_E0 = np.array([SUCCESSORS[s][0][1] for s in range(8)])
SUCC_E1 = np.array([SUCCESSORS[s][1][1] for s in range(8)])
PARITY = np.arange(8) & 1
NEG = -(1 << 30)


def demod(i, q, a):
    count, n = i.shape
    corr = np.stack([i + q, -i + q, -i - q, i - q], axis=2)

    metrics = np.zeros((count, 8), dtype=np.int64)
    forward = np.zeros((count, n + 1, 8), dtype=np.int64)
    for k in range(n):
        g = corr[:, k, PRED_E]
        metrics = np.maximum(metrics[:, PRED0] + g, metrics[:, PRED1] + g + a[:, k, None])
        forward[:, k + 1] = metrics
    half0 = PARITY == n % 2
    best0 = np.where(half0, metrics, NEG).max(axis=1)
    best1 = np.where(~half0, metrics, NEG).max(axis=1)
    c = (best0 - best1 < 0).astype(np.int64)

    metrics = np.zeros((count, 8), dtype=np.int64)
    x = np.zeros((count, n), dtype=np.int64)
    for k in range(n - 1, -1, -1):
        g0 = corr[:, k, SUCC_E0]
        g1 = corr[:, k, SUCC_E1] + a[:, k, None]
        one = forward[:, k] + g1 + metrics[:, SUCC1]
        zero = forward[:, k] + g0 + metrics[:, SUCC0]
        mask = PARITY[None, :] == ((k + c) % 2)[:, None]
        soft = np.where(mask, one, NEG).max(axis=1) - np.where(mask, zero, NEG).max(axis=1)
        x[:, k] = np.clip(soft - a[:, k], -128, 127)
        metrics = np.maximum(metrics[:, SUCC0] + g0, metrics[:, SUCC1] + g1)
    return x


def flags(x):
    # flag search of aisd_model, over many bursts
    count, n = x.shape
    sign = np.where(np.array(FLAG) == 1, 1, -1)
    padded = np.concatenate([x, np.zeros((count, 1), dtype=x.dtype)], axis=1)
    cost = np.zeros((count, n - 6), dtype=np.int64)
    for j in range(8):
        cost += np.maximum(0, -sign[j] * padded[:, j:n - 6 + j])
    cost = np.minimum(cost, FLAG_COST_MAX)
    m = n - 6
    fs = np.full(count, -1)
    fe = np.full(count, -1)
    if m < 9:
        return fs, fe
    # lowest cost at e or later, the earliest such e
    best_cost = np.empty((count, m), dtype=np.int64)
    best_end = np.empty((count, m), dtype=np.int64)
    best_cost[:, m - 1] = cost[:, m - 1]
    best_end[:, m - 1] = m - 1
    for e in range(m - 2, -1, -1):
        take = cost[:, e] <= best_cost[:, e + 1]
        best_cost[:, e] = np.where(take, cost[:, e], best_cost[:, e + 1])
        best_end[:, e] = np.where(take, e, best_end[:, e + 1])
    total = cost[:, :m - 8] + best_cost[:, 8:]
    start = total.argmin(axis=1)
    rows = np.arange(count)
    return start + 7, best_end[rows, start + 8]


def frame(x, inside):
    count, n = x.shape
    v = x >> 3

    metrics = np.zeros((count, 6), dtype=np.int64)
    forward = np.zeros((count, n + 1, 6), dtype=np.int64)
    for k in range(n):
        vk = v[:, k]
        new = np.empty_like(metrics)
        new[:, 0] = metrics.max(axis=1)
        new[:, 1:5] = metrics[:, 0:4] + vk[:, None]
        new[:, 5] = np.where(inside[:, k], metrics[:, 4], np.maximum(metrics[:, 4], metrics[:, 5])) + vk
        metrics = new
        forward[:, k + 1] = metrics

    metrics = np.zeros((count, 6), dtype=np.int64)
    y = np.zeros((count, n), dtype=np.int64)
    h = np.zeros((count, n), dtype=np.int64)
    shift = [1, 2, 3, 4, 5, 5]
    for k in range(n - 1, -1, -1):
        vk = v[:, k]
        a = forward[:, k]
        ones = a + vk[:, None] + metrics[:, shift]
        ones[:, 5] = np.where(inside[:, k], NEG, ones[:, 5])
        soft = ones.max(axis=1) - a.max(axis=1) - metrics[:, 0]
        y[:, k] = np.clip(8 * (soft - vk), -128, 127)
        h[:, k] = x[:, k] + 8 * (soft - vk) > 0
        new = np.maximum(metrics[:, 0:1], metrics[:, shift] + vk[:, None])
        new[:, 5] = np.where(inside[:, k], metrics[:, 0], new[:, 5])
        metrics = new
    return y, h


def iterations(i_words, q_words, cap):
    # per burst: iterations used, or 0 for a failure at the cap
    i = np.asarray(i_words, dtype=np.int64) >> 4
    q = np.asarray(q_words, dtype=np.int64) >> 4
    count, n = i.shape
    used = np.zeros(count, dtype=np.int64)
    active = np.ones(count, dtype=bool)
    y = np.zeros((count, n), dtype=np.int64)
    hard = np.zeros((count, n), dtype=np.int64)
    start = np.full(count, -1)
    end = np.full(count, -1)
    positions = np.arange(n)
    previous = None

    def passes(b):
        found = None if start[b] < 0 else (int(start[b]), int(end[b]))
        return check_scan([int(bit) for bit in hard[b]], found).passed

    for iteration in range(1, cap + 1):
        if iteration >= 2:
            for b in np.flatnonzero(active):
                if passes(b):
                    used[b] = iteration - 1
                    active[b] = False
        # a burst whose a-priori values repeat will repeat its failed check
        if previous is not None:
            active &= ~(y == previous).all(axis=1)
        previous = y.copy()
        keep = np.flatnonzero(active)
        if keep.size == 0:
            return used
        x = demod(i[keep], q[keep], y[keep])
        start[keep], end[keep] = flags(x)
        inside = (positions[None, :] > start[keep, None]) & (positions[None, :] < end[keep, None])
        y_new, h_new = frame(x, inside)
        y[keep] = y_new
        hard[keep] = h_new
    for b in np.flatnonzero(active):
        if passes(b):
            used[b] = cap
    return used
