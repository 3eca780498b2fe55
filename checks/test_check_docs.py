# =============================================================================
# test_check_docs.py  Document build check on small files
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).parent / "check_docs.py"

GOOD = """\
Figures
=======

.. table:: Sign-off figures

   ====================== ============= =============
   Figure                 Release 1.1   Release 2.0
   ====================== ============= =============
   core period            10 ns         8.0 ns
   static drop            3.43 mV       5.25 mV
   ====================== ============= =============

The log reads:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
"""


def run_check(path):
    done = subprocess.run([sys.executable, str(CHECK), "--only", str(path)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


@pytest.fixture
def document(tmp_path):
    path = tmp_path / "figures.rst"
    path.write_text(GOOD)
    return path


def test_good_file_passes(document):
    code, output = run_check(document)
    assert code == 0 and "PASS documents: 1 files" in output


def test_text_in_column_margin_fails(document):
    document.write_text(GOOD.replace("3.43 mV       5.25 mV", "3.43 mV    5.25 mV"))
    code, output = run_check(document)
    assert code == 1 and "FAIL documents: 2 messages" in output
    assert f"{document.name}:10: ERROR Malformed table. Text in column margin" in output


def test_block_quote_without_blank_line_fails(document):
    document.write_text(GOOD + "\nThe runs:\n\n   passed on both netlists\nfrom three random starts.\n")
    code, output = run_check(document)
    assert code == 1 and "FAIL documents: 1 messages" in output
    assert f"{document.name}:22: WARNING Block quote ends without a blank line" in output


def test_missing_file_fails(tmp_path):
    code, output = run_check(tmp_path / "absent.rst")
    assert code == 1 and "absent.rst" in output and "FAIL documents" in output


def test_tracked_files_built_beside_the_given_one(document):
    tracked = subprocess.run(["git", "ls-files", "*.rst"], cwd=CHECK.parent.parent, stdout=subprocess.PIPE,
                             text=True, check=True).stdout.split()
    document.write_text(GOOD.replace("3.43 mV       5.25 mV", "3.43 mV    5.25 mV"))
    done = subprocess.run([sys.executable, str(CHECK), str(document)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    assert done.returncode == 1 and f"{document.name}:10: ERROR Malformed table" in done.stdout
    assert f"in {len(tracked) + 1} files" in done.stdout


def test_without_docutils_fails(document):
    done = subprocess.run([sys.executable, "-c",
                           "import runpy, sys; sys.modules['docutils'] = None; "
                           f"sys.argv = ['check_docs.py', {str(document)!r}]; "
                           f"runpy.run_path({str(CHECK)!r}, run_name='__main__')"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert done.returncode == 1 and "docutils is not installed" in done.stdout
