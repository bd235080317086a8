#!/usr/bin/env python3
"""Markup check of the project's reStructuredText documents.

Each file is parsed with docutils. Every message at warning level or above
(a malformed table, an inline literal without its end, a broken reference)
is printed as FILE:LINE: LEVEL: TEXT and fails the check.

Exit status: 0 when every file parses without a warning, 1 when any file has
one, 2 when the check can't run (docutils missing, a file missing or
unreadable). With --expect-fail the sense of 0 and 1 is turned: each file
named must give a warning, which is how the check is seen to fail on a bad
input.
"""

import argparse
import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError as error:
    print(f"ERROR docutils is not importable: {error}")
    sys.exit(2)


def messages_of(path):
    """Return the warnings and errors that docutils gives for one file."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
    }
    tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    found = []
    for node in tree.traverse(docutils.nodes.system_message):
        level = node["level"]
        if level < docutils.utils.Reporter.WARNING_LEVEL:
            continue
        name = docutils.utils.Reporter.levels[level]
        line = node.get("line", "?")
        lines = node.astext().strip().splitlines()
        first = lines[0] if lines else ""
        if not first.startswith(path):
            first = f"{path}:{line}: ({name}/{level}) {first}"
        found.append(first)
    # Messages that the parser printed but did not leave in the tree
    for line in stream.getvalue().splitlines():
        if "(WARNING/" in line or "(ERROR/" in line or "(SEVERE/" in line:
            entry = line.replace("<string>", path)
            if not any(entry.split(" ", 1)[0] in seen for seen in found):
                found.append(entry)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--expect-fail", action="store_true",
                        help="each file must give at least one warning")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.files:
        try:
            found = messages_of(path)
        except OSError as error:
            print(f"ERROR {path}: {error}")
            return 2
        if arguments.expect_fail:
            if found:
                print(f"FAILS AS EXPECTED {path}: {found[0]}")
            else:
                print(f"FAIL {path} gave no warning, but was expected to")
                failed += 1
            continue
        for entry in found:
            print(entry)
        if found:
            failed += 1
    if failed:
        print(f"FAIL {failed} of {len(arguments.files)} files")
        return 1
    if arguments.expect_fail:
        print(f"PASS all {len(arguments.files)} bad cases fail the check")
    else:
        print(f"PASS {len(arguments.files)} files without a markup warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
