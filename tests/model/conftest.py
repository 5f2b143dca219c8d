# ==========================================================================
# conftest.py  Model path and the planted-fault option
# ==========================================================================

import pathlib
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

import plants


def pytest_addoption(parser):
    parser.addoption("--plant", default=None, choices=sorted(plants.PLANTS),
                     help="run the tests against the model with one planted fault")


def pytest_configure(config):
    name = config.getoption("--plant")
    config.plant_patch = None
    if name:
        config.plant_patch = pytest.MonkeyPatch()
        plants.PLANTS[name][1](config.plant_patch)


def pytest_unconfigure(config):
    if getattr(config, "plant_patch", None) is not None:
        config.plant_patch.undo()


def pytest_report_header(config):
    name = config.getoption("--plant")
    if name:
        return f"planted fault: {name} ({plants.PLANTS[name][0]})"
    return None
