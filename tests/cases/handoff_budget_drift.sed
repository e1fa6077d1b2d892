0,/-max 450 /s/-max 450 /-max 440 /
