# Pending list of the project's own checks

import pathlib


def read_pending(path="signoff/pending"):
    rows = {}
    path = pathlib.Path(path)
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def judge(key, ok, what, pending):
    """Print one item and return 1 when it fails: a miss that no row lists, or a row under which nothing fails."""
    if not ok and key in pending:
        print(f"open  {what} ({key}: {pending[key]})")
        return 0
    if not ok:
        print(f"FAIL  {what} (no pending row {key})")
        return 1
    if key in pending:
        print(f"FAIL  {what} is met but {key} is still pending: remove the row")
        return 1
    print(f"pass  {what}")
    return 0
