r27: release 1.4 from a clean checkout
======================================

``make signoff`` in a fresh clone of commit 0df99e1 with an empty ``build/`` folder,
started on 2026-12-26 at 02:51:53 UTC at 8 threads, then
``signoff run signoff/otley_vsr.toml --release`` in the same checkout. In progress; this
record is completed when both have ended.
