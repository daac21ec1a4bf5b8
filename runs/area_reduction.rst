=====================
Engine area reduction
=====================

At ``RAW_BITS`` 64 the engine was 33,084 cells, over the sign-off ceiling of 30,000. The
back end and the front end were each reduced without changing their interfaces, and each
unit regression and the top-level bench still match the model bit for bit.

==========================  =========  =========
Part (cells, kept apart)    before     after
==========================  =========  =========
context set                 6,515      5,159
coder                       2,325      1,560
packer                      4,943      4,061
intake                      2,917      2,205
scan                        2,371      1,992
binarizer (own logic)       4,066      2,310
level unit                  3,679      3,166
code units (two)            2,362      1,940
==========================  =========  =========

The context set shares one 48-word read between the coder and the wavefront save and writes
whole words. The packer keeps six entries instead of eight (five stalled at 64 bits). The
front end writes each beat in the cycle it arrives, reads the record from scan's output
register instead of copying it, and lets a pair of codes enter the bit queue in the cycle a
chunk leaves it, which also removed the idle cycles between 64-bit chunks.

Flat, the engine synthesizes to 26,205 cells (commit 4dc0274). Its die shrank to 63.9 x
162.3 um and the top's to 260.1 x 185.8 um, now sized so the whole design starts at 52%.

Placement then showed a 16 ps miss at the top, from the distributor's beat counter through
the 3:1 beat multiplexer into ``u_engine_3/grp_data[39]``, against the 621 ps that the
engine's view keeps behind that pin. The serializer now shifts its record a beat at a time
so that the engine's pins come straight from flops (commit 3581c63).

The small-TU run still took 41.14 cycles a group on its slowest engine, over 41.1. About
250 cycles of slice init and row load come before the first bin, 1.3 cycles a group in this
192-group case. A row start right behind a slice start now skips its load from the context
store, since slice init has just written the same states into the working set; small_tu
came to 40.87 (commit 8e6fc87).
