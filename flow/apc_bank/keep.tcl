# The booking mux keeps its boundary, so that its two select nets survive for the B stepping.
# The front end names each copy of a module after its instance, hence the pattern.
select -assert-min 1 apc_book_mux*
setattr -mod -set keep_hierarchy 1 apc_book_mux*
select -clear
