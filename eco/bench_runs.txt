# Bench runs that the release 2.1 bench adds to those of design.json, one a line
