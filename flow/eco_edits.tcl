# Engineering change edits

# Pad the hold ends under the margin
eco_repair hold
