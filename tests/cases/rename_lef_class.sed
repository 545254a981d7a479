# expect: differs beyond the cell name
# view: .lef
# The renamed abstract declares the macro a core cell.
s/^  CLASS BLOCK ;$/  CLASS CORE ;/
