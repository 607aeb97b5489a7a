# Hold buffer settings

# Most hold buffers a database may carry, for now the count of run 08's final database
set hold_buffer_bound 4274
