#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldpc_model as m
import numpy as np

TABLE_SEED = 1
LIMIT = 10
LEVELS_DB = (4.5, 5.0, 5.5)
RULES = (0, 1, 2, 3, 4, m.REL_MAX)


def run_codeword(job):
    level, index = job
    code = m.random_table(np.random.default_rng(TABLE_SEED))
    rng = np.random.default_rng([TABLE_SEED, int(level * 100), index])
    symbols = code.encode(rng.integers(0, 16, m.PAYLOAD_SYMBOLS))
    llr12 = m.channel(symbols, m.sigma_from_ebn0(level), rng)
    results = []
    for k_missing in RULES:
        z, status = m.decode(code, llr12, LIMIT, k_missing)
        iterations, converged, _ = m.status_fields(status)
        failed = not (converged and np.array_equal(z, symbols))
        results.append((failed, iterations))
    return level, results


def main():
    parser = argparse.ArgumentParser(description="frame error rate against the missing-element margin")
    parser.add_argument("--codewords", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    jobs = [(level, n) for level in LEVELS_DB for n in range(args.codewords)]
    with multiprocessing.Pool(args.jobs) as pool:
        outcomes = pool.map(run_codeword, jobs, chunksize=4)

    print("limit %d, %d codewords a level, llr scale %g" % (LIMIT, args.codewords, m.LLR_SCALE))
    header = "%-8s %-7s" % ("Eb/N0", "sigma")
    for k_missing in RULES:
        header += " | %-12s" % ("reads 31" if k_missing == m.REL_MAX else "K = %d" % k_missing)
    print(header)
    for level in LEVELS_DB:
        rows = [results for lvl, results in outcomes if lvl == level]
        line = "%-8s %-7.4f" % ("%.2f dB" % level, m.sigma_from_ebn0(level))
        for r in range(len(RULES)):
            failures = sum(row[r][0] for row in rows)
            iterations = np.mean([row[r][1] for row in rows])
            line += " | %4.2f %5.2f  " % (failures / len(rows), iterations)
        print(line)
    print("each cell: frame error rate, mean iterations")


if __name__ == "__main__":
    main()
