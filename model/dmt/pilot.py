# ==========================================================================
# pilot.py  Pilot phase estimate, bit-exact with rtl/pilot
# ==========================================================================

from dataclasses import dataclass


@dataclass
class PhaseEst:
    theta0: int = 0
    slope: int = 0
    table_sel: int = 0
    fit_ok: int = 0
