import numpy as np

from channel import COUNTS_PER_LU

OFFSET_CODES = range(7)
DFE_TAPS = 4
CROSSTALK_TAPS = 4
ECHO_TAPS = 24


def offset_of(code):
    return 4 * code - 12


def filter_number(victim, aggressor):
    return 3 * victim + (aggressor if aggressor < victim else aggressor - 1)


def _columns(samples, victim, words, ffe_taps, echo=None):
    index = 2 * words[:, None] + 1 - np.arange(ffe_taps)[None, :]
    blocks = [samples[victim][index]]
    for aggressor in range(len(samples)):
        if aggressor == victim:
            continue
        for code in OFFSET_CODES:
            index = words[:, None] - offset_of(code) - np.arange(CROSSTALK_TAPS)[None, :]
            blocks.append(samples[aggressor][2 * index])
    matrix = np.concatenate(blocks, axis=1) / COUNTS_PER_LU
    if echo is not None:
        index = words[:, None] - np.arange(ECHO_TAPS)[None, :]
        matrix = np.concatenate([matrix, echo[victim][index]], axis=1)
    return matrix


def train(samples, unwrapped, ffe_taps, delays, words, dfe, use_crosstalk=True, echo=None):
    """Least squares of FFE and cross filters with the DFE taps given.

    unwrapped(p, n) returns the unwrapped transmit values of pair p at indices n. With echo,
    the upstream symbol values 2u - 3 of every pair by word, the fit also gives echo taps.
    """
    results = []
    extra = [] if echo is None else list(range(ffe_taps + 3 * 7 * CROSSTALK_TAPS,
                                               ffe_taps + 3 * 7 * CROSSTALK_TAPS + ECHO_TAPS))
    for victim in range(len(samples)):
        matrix = _columns(samples, victim, words, ffe_taps, echo)
        gram = matrix.T @ matrix
        best = None
        for delay in delays[victim]:
            target = unwrapped(victim, words - delay).astype(float)
            for lag, weight in enumerate(dfe, start=1):
                target = target + weight * unwrapped(victim, words - delay - lag)
            projection = matrix.T @ target
            energy = float(target @ target)

            def fit(codes):
                chosen = list(range(ffe_taps))
                for position, code in enumerate(codes):
                    start = ffe_taps + (7 * position + code) * CROSSTALK_TAPS
                    chosen.extend(range(start, start + CROSSTALK_TAPS))
                chosen.extend(extra)
                block = gram[np.ix_(chosen, chosen)] + 1e-6 * np.eye(len(chosen))
                solution = np.linalg.solve(block, projection[chosen])
                error = energy - 2.0 * solution @ projection[chosen] + solution @ block @ solution
                return solution, float(np.sqrt(max(error, 0.0) / len(words)))

            if use_crosstalk:
                codes = [3, 3, 3]
                solution, error = fit(codes)
                for _ in range(2):
                    for position in range(3):
                        for code in OFFSET_CODES:
                            trial = list(codes)
                            trial[position] = code
                            candidate = fit(trial)
                            if candidate[1] < error:
                                codes, (solution, error) = trial, candidate
                ffe = solution[:ffe_taps]
                crosstalk = solution[ffe_taps : ffe_taps + 3 * CROSSTALK_TAPS].reshape(
                    3, CROSSTALK_TAPS)
                echo_taps = solution[ffe_taps + 3 * CROSSTALK_TAPS :]
            else:
                codes = [3, 3, 3]
                chosen = list(range(ffe_taps)) + extra
                block = gram[np.ix_(chosen, chosen)] + 1e-6 * np.eye(len(chosen))
                solution = np.linalg.solve(block, projection[chosen])
                error = energy - 2.0 * solution @ projection[chosen] + solution @ block @ solution
                error = float(np.sqrt(max(error, 0.0) / len(words)))
                ffe = solution[:ffe_taps]
                crosstalk = np.zeros((3, CROSSTALK_TAPS))
                echo_taps = solution[ffe_taps:]
            if best is None or error < best["error"]:
                best = {"delay": delay, "codes": codes, "ffe": ffe, "crosstalk": crosstalk,
                        "dfe": np.asarray(dfe, dtype=float), "error": error,
                        "echo": echo_taps}
        results.append(best)
    return results
