# coverage exclusions, each with the reason that no run of the bench reaches the code
