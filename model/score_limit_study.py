#!/usr/bin/env python3
import argparse
import math
from multiprocessing import Pool
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ifec_model as model

RATE = 120 / 128
LLR_STEP = 1.5
BATCH = 10_000

COLUMN_TABLE = np.array(model.COLUMNS, dtype=np.int64)
POSITION_TABLE = np.array(model.POSITION_OF, dtype=np.int64)
SYMBOL_POSITIONS = np.array([[model.DATA_POSITIONS.start + model.SYMBOL_BITS * k + bit
                              for bit in range(model.SYMBOL_BITS)]
                             for k in range(model.WORD_SYMBOLS)])


def pattern_matrix(test_patterns):
    count = model.lrp_count(test_patterns)
    return np.array([[pattern >> k & 1 for k in range(count)] for pattern in range(test_patterns)],
                    dtype=np.int64)


def decode_batch(hard, reliability, test_patterns=model.TEST_PATTERNS):
    words = hard.shape[0]
    rows = np.arange(words)[:, None]
    patterns = pattern_matrix(test_patterns)
    count = patterns.shape[1]
    hard = hard.astype(np.int64)
    reliability = reliability.astype(np.int64)

    # syndrome and parity
    syndromes = np.bitwise_xor.reduce(hard * COLUMN_TABLE, axis=1)
    parity = hard.sum(axis=1) & 1

    # least reliable positions in (reliability, position) order
    key = reliability * model.WORD_POSITIONS + np.arange(model.WORD_POSITIONS)
    nearest = np.argpartition(key, count, axis=1)[:, :count]
    lrp = np.take_along_axis(nearest, np.argsort(np.take_along_axis(key, nearest, axis=1), axis=1), axis=1)
    lrp_columns = COLUMN_TABLE[lrp]
    lrp_reliability = np.take_along_axis(reliability, lrp, axis=1)

    # every pattern at once
    pattern_syndrome = np.repeat(syndromes[:, None], test_patterns, axis=1)
    for k in range(count):
        pattern_syndrome ^= patterns[None, :, k] * lrp_columns[:, k:k + 1]
    pattern_parity = parity[:, None] ^ (patterns.sum(axis=1)[None, :] & 1)
    extra = POSITION_TABLE[pattern_syndrome]
    score = lrp_reliability @ patterns.T + pattern_parity * np.take_along_axis(reliability, extra, axis=1)
    score = np.where((pattern_parity == 0) & (pattern_syndrome != 0), 1 << 10, score)

    # least score, argmin keeps the lower pattern on a tie
    winner = np.argmin(score, axis=1)
    best = score[np.arange(words), winner]
    flips = np.zeros_like(hard)
    for k in range(count):
        flips[rows[:, 0], lrp[:, k]] ^= patterns[winner, k]
    flips[rows[:, 0], extra[np.arange(words), winner]] ^= pattern_parity[np.arange(words), winner]
    return best, winner, hard ^ flips


def channel(rng, words, ebn0_db, llr_step=LLR_STEP):
    sigma = math.sqrt(1 / (2 * RATE * 10 ** (ebn0_db / 10)))
    received = 1 + sigma * rng.standard_normal((words, model.WORD_POSITIONS))
    llr = 2 * received / sigma ** 2
    reliability = np.minimum(np.floor(np.abs(llr) / llr_step), model.REL_MAX).astype(np.int64)
    return (received < 0).astype(np.int64), reliability


def symbol_errors(word):
    return word[:, SYMBOL_POSITIONS].any(axis=2).sum(axis=1)


def run_point(ebn0_db, words, seed, test_patterns, llr_step=LLR_STEP):
    rng = np.random.default_rng(seed)
    bins = 7 * (model.lrp_count(test_patterns) + 1) + 1
    table = {name: np.zeros(bins, dtype=np.int64)
             for name in ("words", "wrong", "decoded_symbols", "hard_symbols", "decoded_bits", "hard_bits")}
    hard_word_errors = 0
    for first in range(0, words, BATCH):
        hard, reliability = channel(rng, min(BATCH, words - first), ebn0_db, llr_step)
        score, _, result = decode_batch(hard, reliability, test_patterns)

        # all-zero word sent, so any set bit is an error
        hard_word_errors += int(hard.any(axis=1).sum())
        np.add.at(table["words"], score, 1)
        np.add.at(table["wrong"], score, result.any(axis=1))
        np.add.at(table["decoded_symbols"], score, symbol_errors(result))
        np.add.at(table["hard_symbols"], score, symbol_errors(hard))
        np.add.at(table["decoded_bits"], score, result.sum(axis=1))
        np.add.at(table["hard_bits"], score, hard.sum(axis=1))
    return table, hard_word_errors


def limit_figures(table, limit):
    kept = slice(0, limit + 1)
    flagged = slice(limit + 1, None)
    wrong = table["wrong"]
    return {
        "flagged": int(table["words"][flagged].sum()),
        "flagged_wrong": int(wrong[flagged].sum()),
        "false_flags": int((table["words"][flagged] - wrong[flagged]).sum()),
        "word_errors": int(wrong[kept].sum() + table["words"][flagged].sum()),
        "symbol_errors": int(table["decoded_symbols"][kept].sum() + table["hard_symbols"][flagged].sum()),
        "bit_errors": int(table["decoded_bits"][kept].sum() + table["hard_bits"][flagged].sum()),
    }


def acceptable(table, limit):
    figures = limit_figures(table, limit)
    return (figures["false_flags"] <= figures["flagged_wrong"]
            and 100 * figures["false_flags"] < figures["word_errors"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ebn0", type=float, nargs="+", default=[6.25, 6.5, 6.75])
    parser.add_argument("--words", type=int, default=4_000_000)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--test-patterns", type=int, default=model.TEST_PATTERNS)
    parser.add_argument("--llr-step", type=float, default=LLR_STEP)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limits", type=int, nargs="+", default=list(range(6, 15)))
    arguments = parser.parse_args()

    print(f"TEST_PATTERNS {arguments.test_patterns}, LLR step {arguments.llr_step}, "
          f"{arguments.words} words per point, seed {arguments.seed} + point index")
    points = [(ebn0_db, arguments.words, arguments.seed + index, arguments.test_patterns, arguments.llr_step)
              for index, ebn0_db in enumerate(arguments.ebn0)]
    with Pool(min(arguments.jobs, 4)) as pool:
        results = pool.starmap(run_point, points)
    chosen = []
    for ebn0_db, (table, hard_word_errors) in zip(arguments.ebn0, results):
        words = arguments.words
        print()
        print(f"Eb/N0 {ebn0_db:.2f} dB: channel word errors {hard_word_errors / words:.3e}")
        print("score  words     wrong")
        for score in np.nonzero(table["words"])[0]:
            print(f"{score:5d}  {table['words'][score]:8d}  {table['wrong'][score]:8d}")
        print("limit  flagged  flagged_wrong  false_flags  WER        symbol_err_rate  BER")
        for limit in arguments.limits:
            figures = limit_figures(table, limit)
            print(f"{limit:5d}  {figures['flagged']:7d}  {figures['flagged_wrong']:13d}  "
                  f"{figures['false_flags']:11d}  {figures['word_errors'] / words:.3e}  "
                  f"{figures['symbol_errors'] / (words * model.WORD_SYMBOLS):.3e}        "
                  f"{figures['bit_errors'] / (words * model.WORD_POSITIONS):.3e}")

        # false flags fewer than true ones and under 1% of the word errors
        chosen.append(min(limit for limit in range(1 << model.SCORE_BITS) if acceptable(table, limit)))
    print()
    print(f"least limit at each point {chosen}, chosen {max(chosen)}")


if __name__ == "__main__":
    main()
