Run 009: stricter antenna deck on the routed GDS
================================================

The kit's antenna deck counts a gate as protected when any diode reaches its
net, even one that only a higher metal joins, so it can pass a net that is
exposed while the lower layers are etched. A copy of the deck with that credit
taken away (the change given in the sign-off's notes for IHP: no diode
credit in the ratio unless its area is 0.16 um2 or less, and no diode presence
test) was run in KLayout on the routed GDS of run 005 (commit 4a728bf). The
copy was made in a scratch folder from the kit's deck and is not committed.

The run took 10 min 8 s on one core and reported no marker on any layer, from
Metal1 to TopMetal2 and their vias. The sign-off's own antenna check, by the
technology LEF's rules, also passes (run 005).
