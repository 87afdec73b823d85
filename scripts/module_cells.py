import collections
import re
import sys

cells = collections.Counter()
instances = collections.Counter()
module = None
for line in open(sys.argv[1]):
    header = re.match(r"=== (\S+) ===", line)
    if header:
        module = header.group(1).split("$")[0]
        continue
    count = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
    if module and count:
        cells[module] += int(count.group(1))
        instances[module] += 1
        module = None

print(".. list-table::\n   :header-rows: 1\n\n   * - Module\n     - Instances\n     - Cells")
for name, total in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"   * - ``{name}``\n     - {instances[name]}\n     - {total:,}")
print(f"   * - total\n     -\n     - {sum(cells.values()):,}")
