# Engineering change edits of jet_finder_eta20

# Pad the hold ends under the margin
eco_repair hold
