#!/bin/bash
# Manifest of the hand-off folder: manifest.sh FOLDER TABLE, where TABLE has
# a line per file with its name, the file it was copied from, the flow stage
# and the database it was written from.
set -o errexit -o nounset -o pipefail
folder=$1
table=$2

# Every file in the folder is listed, and every listed file is there.
listed=$(awk '{ print $1 }' "$table" | sort)
present=$(find "$folder" -mindepth 1 -maxdepth 1 ! -name manifest.csv -printf '%f\n' | sort)
if [ "$listed" != "$present" ]; then
  echo "FAIL handoff manifest: $folder and $table differ:"
  diff <(echo "$listed") <(echo "$present") || true
  exit 1
fi

commit=$(git describe --always --dirty --abbrev=40)
{
  echo "file,bytes,sha256,commit,stage,database"
  while read -r name copied stage database; do
    if [ ! -s "$folder/$name" ]; then
      echo "FAIL handoff manifest: $folder/$name is empty" >&2
      exit 1
    fi
    bytes=$(stat --format %s "$folder/$name")
    sum=$(sha256sum "$folder/$name" | cut -d ' ' -f 1)
    echo "$name,$bytes,$sum,$commit,$stage,$database"
  done < "$table"
} > "$folder/manifest.csv.part"
mv "$folder/manifest.csv.part" "$folder/manifest.csv"
echo "PASS handoff manifest: $(wc -l < "$table") files, commit $commit"
