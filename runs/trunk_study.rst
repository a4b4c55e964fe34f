Trunk rule: a cause study
=========================

The trunk report finds 850 segments off the trunk rule on closure_b's databases, all on Metal2 (319) and
Metal3 (531). They are the detailed router's jogs below Metal4 near trunk buffer pins: 204 are 2 um or
shorter but do not touch a pin, 646 are longer, and the longest is 24.5 um (3.08 mm in all). Two attempts
did not remove them (the Metal4/Metal5 layer range for clock nets and the double-width rule at global
routing).

We tested one explanation before spending a route on it: that other nets' Metal4 wires, or Metal4 power
shapes, sit over the pin and push the trunk net's access sideways, which would call for routing the trunk
nets ahead of the signals. ``scripts/flow/trunk_access_study.py`` was run on closure_b's routed base
(``base/6_final.odb``) and counts each pin on a trunk net by how it is reached and by whether any other
Metal4 shape lies over it (the pin widened by 0.8 um each side):

================================ ================= ===================
pin reached by                   Metal4 over free  Metal4 over taken
================================ ================= ===================
at most 2 um below Metal4        577               1,078 (65%)
more than 2 um below Metal4      257               410 (61%)
================================ ================= ===================

Pins reached by long lower-layer wire are no more often covered on Metal4 than the others, so the count does
not support that explanation, and no trunk-first route was run. The cause of the jogs is not known. The rule
stays on the pending list with its two attempts, and no third attempt was made.
