# Engineering change edits

# Apply the functional patch of release 1.1
# The configuration hold ends in cycle L + 18. scripts/eco_patch.py writes the
# patch from the syntheses of the released and the patched RTL.
source $::env(ECO_PATCH)
