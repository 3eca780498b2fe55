#!/usr/bin/env python3
# =============================================================================
# check_docs.py  Every reStructuredText file builds without a warning
# =============================================================================

import argparse
import io
import subprocess
import sys
from pathlib import Path

try:
    import docutils
    from docutils.core import publish_doctree
    from docutils.readers.standalone import Reader
except ImportError:
    docutils = None

ROOT = Path(__file__).resolve().parent.parent
WARNING = 2

# Highlighting is not what the check is about, and without Pygments every
# code-block would warn, so code is taken as plain text. Configuration files
# of the machine are ignored so that every machine judges alike.
SETTINGS = {
    "report_level":      WARNING,
    "halt_level":        5,
    "syntax_highlight":  "none",
    "input_encoding":    "utf-8",
    "_disable_config":   True,
}


def tracked_files():
    done = subprocess.run(["git", "ls-files", "*.rst"], cwd=ROOT, stdout=subprocess.PIPE,
                          stderr=subprocess.PIPE, text=True)
    if done.returncode != 0:
        raise OSError(f"git ls-files: {done.stderr.strip()}")
    return [ROOT / name for name in done.stdout.split()]


def build(path):
    """System messages of WARNING and above from building one file"""
    messages = []

    class Collecting(Reader):
        def new_document(self):
            document = super().new_document()
            document.reporter.attach_observer(messages.append)
            return document

    publish_doctree(path.read_text(encoding="utf-8"), source_path=str(path), reader=Collecting(),
                    settings_overrides=dict(SETTINGS, warning_stream=io.StringIO()))
    return [message for message in messages if message["level"] >= WARNING]


def shown(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="*", type=Path, help="more files to build")
    parser.add_argument("--only", action="store_true", help="build the given files and not the tracked ones")
    args = parser.parse_args()

    if docutils is None:
        print("FAIL documents: docutils is not installed, so nothing was built")
        return 1
    try:
        paths = [] if args.only else tracked_files()
    except OSError as error:
        print(f"FAIL documents: {error}")
        return 1
    paths = list(dict.fromkeys(paths + [path.resolve() for path in args.paths]))
    if not paths:
        print("FAIL documents: no files to build")
        return 1

    count = 0
    for path in paths:
        try:
            messages = build(path)
        except (OSError, UnicodeDecodeError) as error:
            print(f"{shown(path)}: {error}")
            count += 1
            continue
        for message in messages:
            text = " ".join((message.children[0] if message.children else message).astext().split())
            print(f"{shown(message.get('source') or path)}:{message.get('line') or '?'}: {message['type']} {text}")
        count += len(messages)

    if count:
        print(f"FAIL documents: {count} messages of WARNING or above in {len(paths)} files "
              f"(docutils {docutils.__version__})")
        return 1
    print(f"PASS documents: {len(paths)} files build with docutils {docutils.__version__} without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
