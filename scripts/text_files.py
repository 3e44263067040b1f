# ==============================================================================
# text_files.py: text inputs of the report scripts
# ==============================================================================

from pathlib import Path


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Failure(f"{path} is not text")
