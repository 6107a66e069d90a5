# ----------------------------------------------------------------------------
# __init__.py  Reference models of Alabaster-DFE
# ----------------------------------------------------------------------------

import os
import re

# ============================================================================
# Sizing shared with the RTL
# ============================================================================

def shaping_taps():
    header = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "dfe_params.vh")
    with open(header) as text:
        found = re.search(r"`define\s+SHAPING_TAPS\s+(\d+)", text.read())
    if not found:
        raise RuntimeError("SHAPING_TAPS not found in " + header)
    return int(found.group(1))
