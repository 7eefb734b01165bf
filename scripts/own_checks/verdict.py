"""Verdict line and session reports shared by the own sign-off scripts."""
import sys


class CheckError(Exception):
    pass


def finish(name, subject, failures, figures):
    """Prints NAME PASS|FAIL SUBJECT: FIGURES [; failures] and exits 1 on a failure."""
    text = "; ".join(figures)
    if failures:
        print(f"{name} FAIL {subject}: {'; '.join(failures)} ({text})")
        sys.exit(1)
    print(f"{name} PASS {subject}: {text}")


def refuse(name, subject, message):
    print(f"{name} FAIL {subject}: {message}")
    sys.exit(1)


def read_session(path, header):
    """Reads a session report: a header line, lines of KEY VALUE..., and 'end' last.

    Returns {key: [words, ...]} with each key's lines in order. A report without its header or its
    end line was cut short by the session and is refused.
    """
    try:
        with open(path) as text:
            lines = [line.split() for line in text if line.strip()]
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not lines or lines[0][0] != header:
        raise CheckError(f"{path}: no '{header}' header")
    if lines[-1] != ["end"]:
        raise CheckError(f"{path}: no end line, the session stopped early")
    entries = {}
    for words in lines[1:-1]:
        entries.setdefault(words[0], []).append(words[1:])
    entries["header"] = [lines[0][1:]]
    return entries


def number(entries, key, path):
    """One numeric figure of a session report."""
    if key not in entries:
        raise CheckError(f"{path}: no {key} line")
    words = entries[key][0]
    try:
        return float(words[0])
    except (IndexError, ValueError):
        raise CheckError(f"{path}: {key} line not understood: {' '.join(words)}")
