====
Runs
====

Each run below is named in the documents by its id. Hold and routing figures appear once a run
reaches the clock tree and routing. Slack is the worst setup slack in func mode at SS with ideal
clocks where the run ended before the clock tree.

======  =======  ==================  ==========  =======  ======  ========  ===  ==========  =======================
Run     Commit   Stage reached       WNS (ps)    TNS      Hold    Overflow  DRC  Area (um2)  Record
======  =======  ==================  ==========  =======  ======  ========  ===  ==========  =======================
s1      d2a026e  synthesis           -107 (est)  -        -       -         -    28,685      s1_first_synthesis.rst
p1      d2a026e  detailed placement  +49.6       0        -       -         -    32,119      p2_placement.rst
p2      5327f79  detailed placement  +45.9       0        -       -         -    26,270      p2_placement.rst
======  =======  ==================  ==========  =======  ======  ========  ===  ==========  =======================
