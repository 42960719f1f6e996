#!/usr/bin/env python3
# Job table generator

import argparse
import itertools
import math
import pathlib
import sys

LANES_STORED = 6
LANE_CHOICES = (3, 4, 6)
GROUP_COUNTS = range(1, 9)
ROUND_JOBS = 8
SLOTS = 8
BANKS = 12
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


class TableError(Exception):
    pass


def row_bank(row):
    if row < 60:
        return row % BANKS
    return (0, 6, 1, 7)[row - 60]


def jobs_for_columns(columns, lanes):
    return -(-columns // lanes)


def score_sequences(groups):
    # List the out-degree sequences a tournament on the groups can have (Landau)
    total = groups * (groups - 1) // 2
    found = []
    for sequence in itertools.combinations_with_replacement(range(groups), groups):
        if sum(sequence) != total:
            continue
        partial = 0
        valid = True
        for k, score in enumerate(sequence, start=1):
            partial += score
            if partial < k * (k - 1) // 2:
                valid = False
                break
        if valid:
            found.append(tuple(sorted(sequence, reverse=True)))
    return found


def best_scores(groups, lanes):
    # Pick the fewest jobs, then the fewest partly idle jobs, then the most even split
    def rank(sequence):
        jobs = sum(jobs_for_columns(8 * (1 + m), lanes) for m in sequence)
        partial = sum(1 for m in sequence if (8 * (1 + m)) % lanes)
        spread = sum(m * m for m in sequence)
        return (jobs, partial, spread, tuple(-m for m in sequence))
    return min(score_sequences(groups), key=rank)


def orient_pairs(groups, scores):
    # Match every pair {I, J} to a place in one of its groups (scores[I] places in I)
    places = [(group, k) for group in range(groups) for k in range(scores[group])]
    holder = {}

    def augment(pair, seen):
        for place in places:
            if place[0] not in pair or place in seen:
                continue
            seen.add(place)
            if place not in holder or augment(holder[place], seen):
                holder[place] = pair
                return True
        return False

    for pair in itertools.combinations(range(groups), 2):
        if not augment(pair, set()):
            raise TableError(f"no orientation for scores {scores}")
    partners = [[] for _ in range(groups)]
    for (group, _), (first, second) in holder.items():
        partners[group].append(second if group == first else first)
    return [sorted(p) for p in partners]


def build_jobs(groups, lanes, partners):
    # Cut each group's column list into jobs of C lanes
    jobs = []
    for group in range(groups):
        columns = list(range(8 * group, 8 * group + 8))
        for partner in partners[group]:
            columns += list(range(8 * partner, 8 * partner + 8))
        for start in range(0, len(columns), lanes):
            chunk = columns[start:start + lanes]
            jobs.append({
                "group": group,
                "column": chunk + [0] * (lanes - len(chunk)),
                "valid": [1] * len(chunk) + [0] * (lanes - len(chunk)),
                "slot": [0] * lanes,
            })
    return jobs


def assign_round_slots(round_jobs, lanes):
    # Colour the round's lanes with 8 slots: distinct in a job, distinct per bank
    nodes = [(x, c) for x in range(len(round_jobs)) for c in range(lanes)]
    neighbours = {node: set() for node in nodes}
    for first, second in itertools.combinations(nodes, 2):
        job_a = round_jobs[first[0]]
        job_b = round_jobs[second[0]]
        if first[0] == second[0]:
            neighbours[first].add(second)
            neighbours[second].add(first)
            continue
        if not (job_a["valid"][first[1]] and job_b["valid"][second[1]]):
            continue
        column_a = job_a["column"][first[1]]
        column_b = job_b["column"][second[1]]
        if column_a != column_b and row_bank(column_a) == row_bank(column_b):
            neighbours[first].add(second)
            neighbours[second].add(first)

    colour = {}

    def search():
        open_nodes = [node for node in nodes if node not in colour]
        if not open_nodes:
            return True
        node = max(open_nodes, key=lambda n: (
            len({colour[m] for m in neighbours[n] if m in colour}),
            len(neighbours[n]), -n[0], -n[1]))
        used = {colour[m] for m in neighbours[node] if m in colour}
        preferred = [node[1]] + [s for s in range(SLOTS) if s != node[1]]
        for slot in preferred:
            if slot in used:
                continue
            colour[node] = slot
            if search():
                return True
            del colour[node]
        return False

    if not search():
        raise TableError("no slot assignment for a round")
    for x, job in enumerate(round_jobs):
        job["slot"] = [colour[(x, c)] for c in range(lanes)]


def generate(groups, lanes, scores=None):
    if scores is None:
        scores = best_scores(groups, lanes)
    partners = orient_pairs(groups, scores)
    jobs = build_jobs(groups, lanes, partners)
    if lanes <= SLOTS:
        for start in range(0, len(jobs), ROUND_JOBS):
            assign_round_slots(jobs[start:start + ROUND_JOBS], lanes)
    return jobs


def check_table(jobs, groups, lanes):
    # Reject a table that misses a block, repeats one or has a bank conflict
    if not jobs or len(jobs) > 127:
        raise TableError(f"job count {len(jobs)} out of range")
    owner = {}
    listed = {group: [] for group in range(groups)}
    for x, job in enumerate(jobs):
        group = job["group"]
        if not 0 <= group < groups:
            raise TableError(f"job {x}: group {group} out of range")
        if len(job["column"]) != lanes or len(job["valid"]) != lanes or len(job["slot"]) != lanes:
            raise TableError(f"job {x}: lane count differs from {lanes}")
        if sorted(job["slot"]) != sorted(set(job["slot"])) or not all(0 <= s < SLOTS for s in job["slot"]):
            raise TableError(f"job {x}: slots {job['slot']} not distinct in 0..7")
        if job["valid"] != sorted(job["valid"], reverse=True) or not job["valid"][0]:
            raise TableError(f"job {x}: idle lanes must follow the valid ones")
        listed[group] += [j for j, v in zip(job["column"], job["valid"]) if v]
    previous_group = 0
    for x, job in enumerate(jobs):
        if job["group"] < previous_group:
            raise TableError(f"job {x}: groups out of order")
        previous_group = job["group"]
    for group, columns in listed.items():
        own = list(range(8 * group, 8 * group + 8))
        if columns[:8] != own:
            raise TableError(f"group {group}: list does not start with its own columns")
        if len(columns) % 8:
            raise TableError(f"group {group}: partial column block")
        blocks = [columns[b:b + 8] for b in range(8, len(columns), 8)]
        partners = []
        for block in blocks:
            partner = block[0] // 8
            if block != list(range(8 * partner, 8 * partner + 8)) or partner == group:
                raise TableError(f"group {group}: block {block} is not a whole other group")
            partners.append(partner)
        if partners != sorted(partners):
            raise TableError(f"group {group}: partners not ascending")
        for partner in partners:
            pair = (min(group, partner), max(group, partner))
            if pair in owner:
                raise TableError(f"pair {pair} computed twice")
            owner[pair] = group
        whole = jobs_for_columns(len(columns), lanes)
        if sum(1 for job in jobs if job["group"] == group) != whole:
            raise TableError(f"group {group}: job count differs from its columns")
    for pair in itertools.combinations(range(groups), 2):
        if pair not in owner:
            raise TableError(f"pair {pair} never computed")
    check_slots(jobs, lanes)


def check_slots(jobs, lanes):
    for start in range(0, len(jobs), ROUND_JOBS):
        for slot in range(SLOTS):
            banks = {}
            for x in range(start, min(start + ROUND_JOBS, len(jobs))):
                job = jobs[x]
                for c in range(lanes):
                    if not job["valid"][c] or job["slot"][c] != slot:
                        continue
                    column = job["column"][c]
                    bank = row_bank(column)
                    if bank in banks and banks[bank] != column:
                        raise TableError(
                            f"round {start // ROUND_JOBS} slot {slot}: columns "
                            f"{banks[bank]} and {column} both read bank {bank}")
                    banks[bank] = column


def lane_use(jobs, lanes):
    busy = sum(sum(job["valid"]) for job in jobs)
    rounds = -(-len(jobs) // ROUND_JOBS)
    return busy, busy / (len(jobs) * lanes), busy / (rounds * ROUND_JOBS * lanes)


def pack(job):
    value = 0
    for c in reversed(range(LANES_STORED)):
        slot = job["slot"][c] if c < len(job["slot"]) else 0
        value = (value << 3) | slot
    columns = 0
    for c in reversed(range(LANES_STORED)):
        column = job["column"][c] if c < len(job["column"]) else 0
        columns = (columns << 6) | column
    valid = 0
    for c in reversed(range(LANES_STORED)):
        if c < len(job["valid"]) and job["valid"][c]:
            valid |= 1 << c
    return (job["group"] << 60) | (valid << 54) | (columns << 18) | value


def describe(job):
    lanes = [f"{j}/{s}" if v else "-" for j, v, s in zip(job["column"], job["valid"], job["slot"])]
    return f"group {job['group']}, column/slot " + " ".join(lanes)


def write_package(tables, path):
    lines = [
        "// Job table ROM",
        "// Generated by model/gen_jobs.py. Do not edit: change the generator and run it again.",
        "",
        "package syrk_jobs_pkg;",
        "",
        "  typedef struct packed {",
        "    logic [2:0]      group;",
        "    logic [5:0]      valid;",
        "    logic [5:0][5:0] column;",
        "    logic [5:0][2:0] slot;",
        "  } job_t;",
        "",
        "  function automatic logic [6:0] job_count(input int lanes, input logic [2:0] ng);",
        "    job_count = 7'd0;",
        "    case (lanes)",
    ]
    for lanes in LANE_CHOICES:
        lines.append(f"      {lanes}: begin")
        lines.append("        case (ng)")
        for groups in GROUP_COUNTS:
            lines.append(f"          3'd{groups - 1}: job_count = 7'd{len(tables[lanes][groups])};")
        lines.append("          default: job_count = 7'd0;")
        lines.append("        endcase")
        lines.append("      end")
    lines += [
        "      default: job_count = 7'd0;",
        "    endcase",
        "  endfunction",
        "",
        "  // Fields from the top: group, valid, column[5:0], slot[5:0]",
        "  function automatic job_t job_entry(input int lanes, input logic [2:0] ng, input logic [6:0] index);",
        "    job_entry = '0;",
        "    case (lanes)",
    ]
    for lanes in LANE_CHOICES:
        lines.append(f"      {lanes}: begin")
        lines.append("        case ({ng, index})")
        for groups in GROUP_COUNTS:
            for x, job in enumerate(tables[lanes][groups]):
                key = ((groups - 1) << 7) | x
                lines.append(f"          10'h{key:03x}: job_entry = 63'h{pack(job):016x};  // N={8 * groups} job {x}: {describe(job)}")
        lines.append("          default: job_entry = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines += [
        "      default: job_entry = '0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    path.write_text("\n".join(lines))


def build_all():
    tables = {}
    for lanes in LANE_CHOICES:
        tables[lanes] = {}
        for groups in GROUP_COUNTS:
            jobs = generate(groups, lanes)
            check_table(jobs, groups, lanes)
            tables[lanes][groups] = jobs
    return tables


def report_five_lanes():
    # Show that five lanes never give whole jobs at N = 64
    groups = 8
    whole = [s for s in score_sequences(groups) if all((8 * (1 + m)) % 5 == 0 for m in s)]
    scores = best_scores(groups, 5)
    jobs = build_jobs(groups, 5, orient_pairs(groups, scores))
    busy, per_job, per_round = lane_use(jobs, 5)
    rounds = -(-len(jobs) // ROUND_JOBS)
    print(f"C=5 N=64: {len(whole)} of {len(score_sequences(groups))} job-count splits give whole jobs")
    print(f"C=5 N=64: best table {len(jobs)} jobs in {rounds} rounds, scores {list(scores)}, "
          f"{busy} busy lanes, lane use {100 * per_job:.1f}% of jobs, {100 * per_round:.1f}% of rounds")
    return len(whole), len(jobs), rounds, per_round


def main():
    parser = argparse.ArgumentParser(
        description="Build and check the job table for C = 3, 4 and 6 and N = 8..64, "
                    "and write it as the SystemVerilog package syrk_jobs_pkg.")
    parser.add_argument("--output", type=pathlib.Path,
                        default=REPOSITORY / "rtl" / "syrk_jobs_pkg.sv",
                        help="package file to write (default: rtl/syrk_jobs_pkg.sv)")
    parser.add_argument("--check-only", action="store_true",
                        help="build and check the tables without writing the package")
    arguments = parser.parse_args()

    print("building job tables")
    tables = build_all()
    print(f"{'N':>3} " + " ".join(f"{'C=' + str(l) + ' jobs':>10} {'rounds':>6} {'use':>6}" for l in LANE_CHOICES))
    for groups in GROUP_COUNTS:
        cells = []
        for lanes in LANE_CHOICES:
            jobs = tables[lanes][groups]
            _, _, per_round = lane_use(jobs, lanes)
            cells.append(f"{len(jobs):>10} {-(-len(jobs) // ROUND_JOBS):>6} {100 * per_round:>5.1f}%")
        print(f"{8 * groups:>3} " + " ".join(cells))
    report_five_lanes()
    print("all tables checked: every block once, slots free of bank conflicts")

    if not arguments.check_only:
        write_package(tables, arguments.output)
        print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
