sram-view
=========

``scripts/sram_power.py`` on the platform's Liberty view of ``fakeram_256x64`` at 714 ps, with no workload figures yet::

    view: 2.690 pJ per access cycle, leakage 0.129 mW, 3.896 mW at every-cycle access (estimate, typical-only view)
    FAIL every SRAM: 3.896 mW every cycle from the view, limit 3.0 mW

The view charges 1.345 pJ on each clock edge, rising and falling, so an access every cycle costs 2.69 pJ, which is 3.77 mW at 1.4 GHz before leakage. No design choice changes this figure, because the wrapper already clocks an SRAM only in cycles that access it. The miss is listed in ``signoff/pending``. With a limit of 5 mW the same script passes, which shows that it judges the figure. Once the sign-off power run exists, the script also takes each SRAM's workload power and access duty and scales them to every-cycle access.
