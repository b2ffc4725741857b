# Engineering change edits
