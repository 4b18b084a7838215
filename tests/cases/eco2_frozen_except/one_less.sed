/^  # Release 1.1 cells that the ECO removes/{
n
s/^  "[^"]*", //
}
