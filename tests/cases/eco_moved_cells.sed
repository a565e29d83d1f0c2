# Moves the logic cells named _05*_ off their places, several thousand of them.
s/^\( *- _05[0-9]*_ [^ ]* + PLACED ( [0-9]* \)\([0-9]*\)/\1\2270/
