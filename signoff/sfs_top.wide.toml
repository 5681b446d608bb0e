# The wide outline of release 1.0 is held to the locked limits alone.
