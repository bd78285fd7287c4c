# Frozen base RTL

The RTL under `base/rtl` is release 1.2's, copied unchanged from commit
1898b3f. Synthesis of the layout's base reads it, so the base layers are
built from the repository alone, with no tag or git history.

These files are frozen. Any change to them makes a new full-mask base. The
RTL of the current revision of the specification is under `rtl`, and it
reaches the layout only through the fix stage, which draws the change in
metal with the base's spare cells.
