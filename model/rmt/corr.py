KERNEL = (-1, -1, 0, 1, 1, 0, -1, -1)
POSITIONS = 128
TEMPLATES = 4
BLOCK = 8


def pair_valid(width, first, delta):
    """True when every pixel of the pair lies inside the active width."""
    return first + min(0, delta) >= 0 and first + 7 + max(0, delta) <= width - 1


def pair_score(row0, row1, first, delta):
    total = 0
    for tap, weight in enumerate(KERNEL):
        if weight:
            total += weight * (row0[first + tap] + row1[first + tap + delta])
    return total


def position_scores(row0, row1, width, col, s0, valid):
    """S(p) for every position, None where no template is valid."""
    scores = [None] * POSITIONS
    if not valid:
        return scores
    for position in range(POSITIONS):
        first = col - 68 + position
        for template in range(TEMPLATES):
            delta = s0 - 1 + template
            if not pair_valid(width, first, delta):
                continue
            score = pair_score(row0, row1, first, delta)
            if scores[position] is None or score > scores[position]:
                scores[position] = score
    return scores


def correlate_marking(row0: bytes, row1: bytes, width: int, col: int, s0: int, valid: bool,
                      score_min: int, margin_min: int) -> dict:
    scores = position_scores(row0, row1, width, col, s0, valid)

    # best position, lowest on a tie
    best_position = None
    for position, score in enumerate(scores):
        if score is None:
            continue
        if best_position is None or score > scores[best_position]:
            best_position = position
    if best_position is None:
        return {'valid': False, 'accept': False, 'z': 0, 'best': None}
    best = scores[best_position]

    # runner-up outside the neighbouring blocks
    best_block = best_position // BLOCK
    runner_up = None
    for position, score in enumerate(scores):
        if score is None or abs(position // BLOCK - best_block) < 2:
            continue
        if runner_up is None or score > runner_up:
            runner_up = score

    accept = best >= score_min and (runner_up is None or best - runner_up >= margin_min)
    return {'valid': True, 'accept': accept, 'z': col - 64 + best_position, 'best': best}
